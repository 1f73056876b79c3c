R6 and G1: timing lost to the antenna repair at global route
============================================================

R6 is ``make final`` on a clean clone of commit 9014013 (study S4 and the
fitted wire table), eight threads. It was the first flow run with the fitted
table to reach global route, and it was stopped early in detailed routing
once its global route report had been read.

============================  ===============  ================
Stage                         Setup WNS (ns)   Hold WNS (ns)
============================  ===============  ================
detailed placement            -1.321           --
after the tree (repaired)     -0.188           +0.081
global route, end of repair   -0.163           --
global route, flow's report   -0.82            --
============================  ===============  ================

The tree step inserted 699 hold buffers (R5: 1,281). Placement's worst
paths were the two known families, prefetch readers to the merger's beat
registers and lane 2's S2 kind into the slot table's tag compares.

Cause
-----

At global route the flow repairs timing on the global routes first and
antennas after. The timing repair ended at -0.163 ns on a bank read
capture (``u_bank1/read_capture[31]``). The antenna repair then found 158
violations and, over its iterations, inserted 63 layer jumpers and 190
diodes::

    [INFO GRT-0012] Found 158 antenna violations.
    [INFO GRT-0302] Inserted 58 jumpers for 56 nets.
    [INFO GRT-0015] Inserted 164 diodes.

Nothing repaired timing after that, and the stage's report read -0.82 ns
(TNS -41.8 ns) at ``u_merger/hit_data[60]``, behind a ``sg13g2_nor4_2``
that now drove 70 fF at 0.92 ns of slew. The long nets that break the
antenna rule are the same long nets from the prefetch readers to the merger
that carry the critical paths, so every diode and jumper landed on them.

Fix and run G1
--------------

``flow/global_route_post.tcl`` (``POST_GLOBAL_ROUTE_TCL``) repairs drive,
setup and hold again on the global routes after the antenna repair,
legalizes, routes the changed nets globally and checks antennas, for up to
three rounds. G1 ran ORFS's global route step on R6's tree with this hook
(four threads; its version repaired setup only):

==========================================  ============  ============
Point in G1's global route                  Setup WNS     Hold WNS
==========================================  ============  ============
after the flow's antenna repair             -1.826 ns     --
hook, round 1 (17 buffers, 38 resized)      -0.163 ns     --
hook, rounds 2 and 3                        -0.163 ns     +0.025 ns
==========================================  ============  ============

The repair's own table starts at -1.826 ns at ``u_merger/hit_data[103]``,
so the flow's report had understated the loss. The three rounds found 6, 2
and 1 antenna nets again and fixed them with 11 diodes and 2 jumpers; the
last round's diodes had no timing repair after them. The committed hook repairs hold as well, since G1 ended
with +0.025 ns of hold where the flow repairs to 0.1 ns.

The remaining -0.163 ns is a bank read capture: the SRAM is clocked on
the falling edge and its data is captured on the next rising edge, so the
read has half a period, which no repair of the logic can change.

G1 was then routed (ORFS's detailed route, fill and final report, six
threads; 0 violations, two antenna rounds with 40 and 2 diodes) and
signed off for the timing groups only (``signoff run --only
slack,electrical,clocks,antenna -D variant=g1``)::

    fail setup/func/slow_1p08V_125C: -0.35798 ns (at least 0),
        u_merger/event_valid$_DFF_PN0_/Q to u_merger/hit_data[35]$_DFF_P_/D;
        93 of 14942 endpoints miss, by 10.24 ns in all
    fail slew/func/slow_1p08V_125C: 248 pins over; worst u_merger/place14712/A 1.322 ns
    PASS  clocks       16 of 16 items passed

================================  ================  ================
Sign-off figure                   R5 (release 1.0)  G1
================================  ================  ================
setup WNS, slow, aged             -1.669 ns         -0.358 ns
setup endpoints failing           460               93
setup TNS                         -147.4 ns         -10.24 ns
hold WNS, fast                    +0.102 ns         +0.103 ns
data pins over 1 ns slew          744               248
antenna nets                      1                 0
clock skew (sign-off's figure)    0.359 ns          0.467 ns
================================  ================  ================

The flow's own final report read -0.18 ns. Every failing path of the
report ends at the merger's beat registers (``hit_data``), from the
merger's head state or from the prefetch readers. G1 has the wire table
and the repair after the antennas, but not the SRAM clock lead of CK1. DRC,
LVS and the rest of sign-off were not run on G1, and neither was the ECO.
