E1: ECO on the routed R2c block
===============================

E1 is ``make eco FLOW_VARIANT=r2c ECO_THREADS=4``. It reads R2c's final
database, repairs drive, setup and hold on the extracted block, buffers the
output ports that a register drives directly, routes the changed nets again
and writes the variant ``r2c_eco`` through ORFS's final report and GDS.

Why the first ECO did not converge
----------------------------------

The first version of ``flow/eco.tcl``, run on R1, repaired setup from -1.066
to -0.231 ns, but its detailed route ended the 0th iteration with 615,999
violations (140,183 Metal2 min-area, 232,875 Metal3 shorts), against 25,326
in the flow's own full route.

The track assignment count of that log (about 161k and 251k wires) does not
show a full reroute. The flow's own antenna reruns on R2c assign tracks to
about as many wires (164,758 and 255,296) and end their 0th iteration with
812 violations. The router assigns tracks to every guide, and in its first three
iterations it leaves alone every net that still has its wire.

The cause is the extraction that ran before the route. OpenRCX rewrites the
wire of every net in its own order, and the detailed router reads wires in
that order back with false segments. We checked R2c's final database with
``drt::check_drc``:

=========================================  =====================  ===========
Database                                   Box of 300 by 300 um   Whole block
=========================================  =====================  ===========
as the flow wrote it                       0                      1
after ``extract_parasitics``, read again   604 (583 shorts,       not run
                                           21 min-area)
=========================================  =====================  ===========

The shorts lie in a row where one net's false Metal3 segment crosses eight
others::

    violation type: Short
        srcs: net:head_count\[30\] net:u_config/net17458
        bbox = (1051.1000, 764.3000) - (1051.3000, 764.5000) on Layer Metal3

Extraction also changes which wires hold extended points (3,343 nets before,
2,724 after). The DRT-1010 stop that the first version avoided by routing
2,720 such nets again came from the same rewrite, and E1 has met no DRT-1010
without that workaround. A fresh session that only removed the wires of 272
nets of the unextracted database ended the first of the four batches of its
0th iteration with 141 violations, where the first ECO had 159,631.

The fix
-------

The block is now timed on the flow's own ``6_final.spef`` until it has been
routed and written. That SPEF comes from the same rules and the same 299,424
RC segments, and with the same scaling it gives the same figures (setup
-1.680 ns, hold +0.048 ns). The routed block is extracted for the figures
after only once it has been written. The extended-point workaround is gone.

R2c needed two more changes. Its setup repair stopped with GRT-0703 when it
removed a buffer, since the merged global routes of the two nets, read back
from guides, missed the pin where they join, so the repair now removes no
buffers. And each output port that a register drives gets an ``sg13g2_buf_2``
at its pin, made the way the flow makes its scan port buffers. ``eco.txt``
counts the output ports without a buffer, and that check fails on R2c as the
flow wrote it (7 ports, ``scan_out[0]`` to ``[4]``, ``[6]`` and ``[7]``).

The run
-------

Reading and repair took 6.4 minutes:

==================================  =================  ==========================
Figure, func mode                   R2c as written     after repair, estimated
==================================  =================  ==========================
setup WNS, slow                     -1.680 ns          -0.600 ns
setup endpoints failing, slow       554                9
hold WNS, fast                      +0.048 ns          +0.052 ns
data pins over the slew limit       554                55
output ports without a buffer       7                  0
==================================  =================  ==========================

The estimate uses placement parasitics at least for the nets that the repair
changed (see below). The repair added 310 cells (123 for drive, 179 for setup,
one for hold and the seven port buffers) and resized 451, and 726 cells were
added, resized or moved in all. The worst endpoint after repair is
``u_slots/latency_hold[3]``::

    final | 0 | 395 | 179 | 0 | 227 | +0.2% | -0.600 | -16.3 | -1.9 | 24 | u_slots/latency_hold\[3\]$_DFF_PN0_/D

1,783 nets were routed again. The detailed router ran on four threads while
the machine ran a full flow on eight more:

=========  =====================  ===============
Iteration  Violations             Minutes
=========  =====================  ===============
0          18,446                 36.5
1          6,767                  39.1
2          5,897                  26.4
3          4,219                  45.3
=========  =====================  ===============

Halfway through the 4th iteration the count was 3,668. The flow's full route
of R2c went 25,326, 6,676, 6,207 and 511 in the first four iterations.

The wire length stayed at the flow's (3,954,662 um after the 3rd iteration,
3,956,932 um in R2c). Of the 4,219 violations, 3,324 are Metal2 shorts and
spacing.

What failed or went unchecked
-----------------------------

The route converges, but too slowly for the four hours that E1 had, and it
was still in the detailed router when this record was written. The routed
figures (extracted setup, hold, slew, capacitance, fanout and port buffers),
the antenna rounds, the GDS, ``signoff run --only timing,electrical`` on
``r2c_eco`` and the routed worst paths are therefore missing. Why the Metal2
conflicts clear so much more slowly than in the flow's own route is not
known. One candidate is the 451 resized cells, whose pins may now lie under
kept wires of nets that were not routed again.

The repair of drive found 207 slew violations where the same timer reports
554 on the extracted block, so it may work on placement estimates for every
net rather than only the changed ones. The routed figures would show it.

Iterations 1 and 2 are the router's sweeps over the whole block in its
incremental mode, and they took an hour of the run. Starting the marker
iterations right after the 0th, with ``detailed_route -single_step_dr`` and
``drt::step_dr``, was not tried.

A second candidate, for the next attempt: legalization moved and resized
cells under the kept wires of neighbouring nets, whose Metal1 and Metal2
shapes then overlap the new cells' pins and obstructions. Routing those
neighbours again as well (every net with a Metal1 or Metal2 shape over a
changed cell) would give the router a clean start there.

E1 ended at 14:51, halfway through the 4th iteration, when the session that
ran it closed, and not by a fault of the tools. The same commit (d521f07) was
started again on R2c as E1b at 15:20, on four threads beside R3's sign-off
and R4's flow. It repeated E1 exactly (the same repair figures and 18,446,
6,767, 5,897 and 4,219 violations after the first four iterations), and it
was stopped at 18:08 in its 5th because the session was closing, so the
routed figures are still missing.
