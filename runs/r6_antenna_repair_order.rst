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

Not run: G1's hook at eight threads (R7 runs it), and R6's detailed route.
