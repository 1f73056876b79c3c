R2: the designed clock tree, routed
===================================

R2 is the first flow run with the clock structure of the specification's
Clock tree section (``flow/clock_trunk.tcl`` before the tool's tree,
``flow/clock_balance.tcl`` after it), ``SLOTS`` = 12, scan inputs buffered at
their pins, data slew repaired after the tree, a hold margin of 0.1 ns and
clock cells aged in the long-life set-up. Its variants differ only in global
placement:

=====  ==========================================  ==================
Run    Global placement                            Placed WNS (ns)
=====  ==========================================  ==================
R2     timing-driven, to the default 10% overflow  -3.115 (stopped)
R2b    not timing-driven, to 10%                   -5.017 (stopped)
R2d    not timing-driven, to 20%                   -4.888
R2e    timing-driven, to 20%, ``SLOTS`` = 16       -2.408
R2c    timing-driven, to 20%                       -2.094
=====  ==========================================  ==================

R1 placed at -0.147 ns with the same placer settings, but its timing-driven
placement reverted a diverging step and stopped at 19.4% overflow
(GPL-0999). R2 ran on to 10% and spread the prefetch-to-merger cone: a merger
buffer ended at the south edge, 600 um from its only load, and the head
pointer of ``u_prefetch3`` reached ``u_merger/hit_data[103]`` in 10.8 ns.
Stopping at 20% (R2c) gave back 1 ns, and ``SLOTS`` = 16 (R2e) does not do
better, so the slot count is not the cause. The rest of the gap to R1 is not
explained. The cause of the long paths themselves is the head pointer's
16:1 selection in front of the merger's packing, which study S1 removes.

R2c is taken to GDS:

=================================  =================  ==========================
Stage                              Figure             Note
=================================  =================  ==========================
placement                          -2.094 ns          57,685 cells, 53.7%
clock tree, after repair           -0.817 ns, hold    622 padding buffers, 20
                                   +0.075 ns          nets split to fanout 8
global route, after repair         -1.381 ns (TNS     no overflow, 10 diodes
                                   -40.3 ns), hold
                                   +0.100 ns
detailed route                     0 violations       after eight iterations
antenna repair                     44 diodes, then    each round reroutes
                                   further rounds
=================================  =================  ==========================

The worst setup endpoints at global route are the lanes' paths into the slot
table's ``latency_hold`` registers and the prefetch-to-merger cone, as in R1.
The flow's figures are its own estimates; the routed and extracted figures
are in ``runs/README.rst`` where they were measured.

Clock tree
----------

At the tree, measured by ``scripts/check_clock.tcl`` on the placed tree with
the platform's clock wire estimate and clock cells aged: insertion 2.987 ns
and skew 0.626 ns at the slow corner, 1.658 ns and 0.482 ns at fast,
``ring_clk`` 0.360 ns, and five tree pins over 0.4 ns (worst 0.547 ns at the
input of a padding buffer in ``u_config``). The balancing step itself, with
Metal4 wire, read 2.594 ns and 0.376 ns. On R1 the same estimate read
0.40 ns more insertion than the routed tree.

What failed or went unchecked
-----------------------------

Routed and extracted (``make check-clock`` in func mode, and ``signoff run
--only timing`` on the final database):

====================================  ===============  ===============
Figure                                R1               R2c
====================================  ===============  ===============
insertion, slow aged / fast           2.743 / 1.383    2.575 / 1.139
skew, slow / fast                     0.797 / 0.477    0.529 / 0.226
tree pins over 0.4 ns                 5                0 (worst 0.263)
register pins over 150 ps at typical  7 (504 ps)       3 (181 ps)
trunk wire below Metal4               2,998 um, 395    4,466 um, 660
                                      nets             nets
clock nets over fanout 8              20               0
setup, slow aged                      -1.066 ns        -1.680 ns
hold, fast                            -0.031 ns        +0.089 ns
data pins over 1 ns slew              102              554
cells in the final layout             62,390           63,188
====================================  ===============  ===============

The designed tree meets insertion, skew and slew, and the hold margin clears
hold. Setup is worse, from the weaker placement, and its worst path is again
the head pointer's select into the merger. The slew misses moved from the
clock-gate enables (repaired after the tree now) to long merger nets after
routing. The trunk report grew, mostly on the short nets below the clock
gates and on the split and padding nets, which the detailed router takes on
Metal2 and Metal3. Two antenna diodes on clock nets fail the clock check's
sink item. In shift mode the clock check gives the same slew (0 of 13,365
tree pins over 0.4 ns) and the same sink item. Not run on R2c: sign-off's other
groups (function, layout, project) and the DRC and LVS decks, and the
hand-off views. The cause of the gap between R1's and R2c's placed slack is
not found.
