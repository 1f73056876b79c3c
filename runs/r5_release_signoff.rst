R5: make signoff from a clean checkout of commit f26cc97 (release 1.0)
======================================================================

R5 is ``make signoff`` in a fresh clone of commit f26cc97, with an empty
home folder and an empty ``build/``, at ``NUM_CORES = 8``. The commit holds
the registered prefetch front of study S2, the registered slot-table
compares of study S3, the clock leaf fixes of run CT6, the scan output
buffers and the keep-out margin. It is the run of release 1.0. Other flows
ran beside it on the remaining cores (RC1, E2, RC2, E3), so its times are
longer than on an idle machine.

======================================  ==========================
Step                                    Time (machine clock)
======================================  ==========================
synthesis to placement                  18:36 to 18:53
clock tree, global route                to 19:04, to 19:18
detailed route (five antenna rounds)    to 22:10 (10,278 s)
final report, GDS, routed picture       to 22:17
own checks                              22:17 to 22:28
``signoff run``                         22:28 to 00:55 (DRC 8,858 s)
hand-off views                          from 00:55
======================================  ==========================

Verdict
-------

The last line of the sign-off run::

    SIGNOFF FAIL colyton_cpe (not signed off): 24 passed; failed: antenna; open: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

===============================================  ===================================
Group                                            Result
===============================================  ===================================
design, size, structure                          pass
bench, coverage, mutants, gatesim, equiv, rtl    pass
crossings, constrained, sdc, exceptions          pass
corners, parasitics                              pass
placement, macros, grid, routing                 pass
power, ir                                        pass
drc, lvs                                         pass (3 of 3 DRC items, 8,858 s;
                                                 SRAMs as black boxes)
clocks                                           pass
slack                                            open (setup at slow, aged)
electrical                                       open (data slew at slow and typical)
goals                                            open (latency, 188 cycles)
antenna                                          fail (one net, no pending row)
record                                           18 figures written, not compared
lock, frozen, rebuilt, levels, faults            not applicable
===============================================  ===================================

The antenna miss had no row in the pending list of commit f26cc97, so it
is the one failure; every other miss is on that list. The mutant survivors
are 6 (the reset of ``u_config.decode``) and 99 (the slot table's pair
compare, killed since by the directed case ``pair_new_tags``). Power on the
workload is 34.7 mW at typical (R3: 32.5 mW), static IR drop 1.41 mV
(0.12%) on VDD and 1.89 mV (0.16%) on VSS, and 24 of 23,643 equivalence
points rest on 20,000 random cycles. ``--record`` wrote the run's figures to
``runs/signoff.csv``, which now holds R5's.

The flow
--------

=====================================  ==================  ==================
Figure                                 R4, d521f07         R5, f26cc97
=====================================  ==================  ==================
placed setup, ideal clocks             -2.402 ns           -1.775 ns
setup after the tree, hold             -0.356, +0.057 ns   -0.093, +0.085 ns
hold buffers after the tree            13                  1,281
setup at global route (repair log)     -0.846 ns           -0.151 ns
diodes (global route, detailed route)  181, 76             150, 59
routed setup, slow aged                -1.381 ns, 329      -1.669 ns, 460
                                       endpoints           endpoints
routed setup TNS                       -78.9 ns            -147.4 ns
routed hold, fast                      +0.081 ns           +0.102 ns
data pins over 1 ns slew, slow         534 (2.062 ns)      744 (1.865 ns)
data pins over 1 ns slew, typical      0                   6 (1.086 ns)
clock insertion / skew, slow           2.470 / 0.482 ns    2.527 / 0.488 ns
clock insertion / skew, fast           1.094 / 0.189 ns    1.130 / 0.195 ns
worst tree pin slew (0.4 ns limit)     0.296 ns            0.286 ns
trunk wire below Metal4                4,461 um, 694 nets  4,388 um, 684 nets
=====================================  ==================  ==================

The slot-table compares of S3 did what they were for: the failing paths
inside the slot table went from 93 endpoints at -0.762 ns in R4 to 6 at
-0.207 ns. The routed setup is still worse than R4's, and the gap between
global route (-0.151 ns) and the routed block (-1.669 ns) is wider than in
any run before. The failing endpoints by unit pair, read from sign-off's
extraction at the slow corner::

    u_prefetchN -> u_merger    190   -1.669
    u_bankN     -> u_bankN     100   -0.124
    u_laneN     -> u_slots      92   -0.428
    u_config    -> u_config     34   -0.105
    u_prefetchN -> u_prefetchN  32   -0.746
    u_slots     -> u_slots       6   -0.207
    u_merger    -> u_merger      4   -0.151
    u_laneN     -> u_laneN       1   -0.078
    u_slots     -> u_merger      1   -0.063

The readers-to-merger paths cross the 700 um from the channels to the
merger, mostly on Metal5, and the slew misses are on the same nets. Run RC1
found why the flow's repairs miss them: the platform's wire table gives
Metal5 less than half of its extracted capacitance. The fitted table is in
the flow since commit 2cf9ddb, after this run.

The one antenna miss is ``net17129``, from ``u_config`` to lane 2's back end
(``u_lane2/u_back/_0951_/B``), with a Metal2 ratio of 307 against 200. The
flow's five repair rounds after detailed routing each put diodes on it
(45, 5, 5, 2 and 2 in all) and it stayed over the limit. That net is the
table access request of lane 2. Study S4 registers it in the lane, but the
net still runs from ``u_config`` to the lane, so the miss may return.

Own checks
----------

=======================================  ====================================
Check                                    R5
=======================================  ====================================
``check-clock`` (func, shift)            fails trunk layers (4,387.5 um on
                                         684 nets); insertion, skew, tree
                                         slew, sinks and trunk width pass
``check-clock-selftest``                 every planted fault caught
``check-topmetal2`` and self-test        0 shapes, TM2.bR passes; faults
                                         caught
``xcheck`` and self-test                 passes; faults caught
``scan-shift-final``                     passes on 16 chains (472 to 474
                                         core flops, 105 in the ring chain)
``handoff-lef-selftest``                 stopped in ``make signoff`` (no
                                         abstract yet); run after the
                                         hand-off, every fault caught
=======================================  ====================================

``make signoff`` ran the abstract check's self-test before the hand-off, so
it stopped on the missing abstract. It now runs after the hand-off
(commit b44d7a5).

What failed or went unchecked
-----------------------------

The hand-off views of the same run were written from 00:55 to 01:11: the
manifest lists 31 views and none missing (GDS, three netlists, SPEF at slow,
typical and fast, Liberty per mode at slow aged, slow, typical and fast, SDC
per mode, the abstract, the long-life set-up with its log, timing and clock
summaries, power and IR from this sign-off run). The abstract check passed
every item (keep-out open, nothing of the layout in it, six layers
obstructed, 606 pins as built, supply pins on TopMetal1 only, nothing on
TopMetal2). ``make signoff`` ended with
``make signoff: failed: check-clock handoff-lef-selftest signoff``; the
abstract check's self-test, run by hand in the same clone after the hand-off,
caught all five planted faults. The typical corner's slew misses (6 pins at 1.086 ns) are
new in R5; they fall under the electrical group's pending row.
