R3: make signoff from a clean checkout of commit 54242d0
========================================================

R3 is ``make signoff`` in a fresh clone of commit 54242d0, with an empty
home folder and an empty ``build/``, at ``NUM_CORES = 8``. The commit holds
the flow of run R2c, and the run reproduced R2c exactly: the same placed
slack (-2.094 ns, -494.21 ns TNS), the same 44 diodes, the same 6_final
figures. It is the first run of the designed clock tree through every check
of the sign-off command, DRC and LVS included.

==================================  ===================================
Step                                Time (machine clock)
==================================  ===================================
synthesis to placement              11:20 to 11:37
clock tree, global route            to 11:51, to 12:16
detailed route, antennas, GDS       to 14:04
own checks and hand-off views       14:04 to 14:38
``signoff run``                     from 14:38, to 16:58 (DRC 8,867 s)
==================================  ===================================

Verdict
-------

The last line of the sign-off run::

    SIGNOFF FAIL colyton_cpe (not signed off): 24 passed; failed: record; open: slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

===============================================  ===================================
Group                                            Result
===============================================  ===================================
design, size, structure                          pass
bench, coverage, mutants, gatesim, equiv, rtl    pass
crossings, constrained, sdc, exceptions          pass
corners, parasitics                              pass
placement, macros, grid, routing, antenna        pass
power, ir                                        pass
drc, lvs                                         pass
slack                                            open (setup at slow, aged)
clocks                                           open (slew at typical)
electrical                                       open (data slew, scan_out buffers)
goals                                            open (latency, 188 cycles)
record                                           fail (figures moved since R1)
lock, frozen, rebuilt, levels, faults            not applicable
===============================================  ===================================

The open items are the ones of R2c, with the same figures: setup -1.680 ns
at the slow corner aged (554 endpoints, 213 ns TNS, prefetch head pointer to
the merger), 554 data pins over 1 ns of slew at slow, 7 ``scan_out`` ports
without a buffer, and 3 register clock pins at 181 ps at the typical corner.
Hold passes at every corner and mode. New in R3 are the figures of the
groups that R2c did not run:

================================  ====================================
Figure                            R3
================================  ====================================
power on the workload, typical    32.5 mW (R1: 34.8 mW)
static IR drop, VDD / VSS         1.38 mV (0.12%) / 1.19 mV (0.10%)
LVS                               passes, SRAMs as black boxes
DRC                               passes (3 of 3 items), 8,867 s
equivalence                       passes; 56 of 23,337 compare points
                                  rest on 20,000 random cycles, not a
                                  proof
mutants                           28 of 30, 20 of 20 in control
================================  ====================================

The two surviving mutants are listed by the tool: a constant bit inverted in
``skid_entry1[95:94] == KIND_MARKER`` (``rtl/cpe_lane_front.sv``, lane 0),
and the reset of ``u_config.decode`` removed (``rtl/cpe_config.sv``). The
first changes the count of markers held in a lane's skid buffer, which feeds
the latency hold, so it changes when beats leave but not what they carry, and
the bench measures latency without failing on it. The second leaves a flop
at an unknown value that the two-state bench reads as the reset value. Neither
has a test that kills it yet.

The project's own checks in the same run: the clock check fails its trunk
layers (4,466 um on 660 nets), trunk width (311 um of ``core_clk``) and sinks
(2 antenna diodes on clock nets) items as in R2c, and passes insertion,
skew and slew in both modes. The TopMetal2 check, the four-state reset check
and the scan shift simulation on the final netlist pass, and every
self-test catches its planted faults.

Hand-off
--------

R3's own hand-off step ran the scripts of commit 54242d0, which wrote SPEF,
Liberty and summaries for the slow and fast corners only and an abstract
that blocks the keep-out. The hand-off scripts were completed after R3 had
started (typical corner, aged and unaged slow models, the abstract cut
around the keep-out, clock figures, power and IR from the sign-off run, and
a manifest), and ran in full on R2c's database, which is identical to R3's
(``make handoff VARIANT=r2c``). They were not run again on R3.

The record check fails because the main figures moved by more than 2% since
R1 recorded them in ``runs/signoff.csv``: power 32.5 against 34.8 mW, setup
slack -1.680 against -1.066 ns, 45,706 against 46,806 synthesized cells,
31,252 against 32,293 timed endpoints, 3.957 against 3.824 m of wire, and
the new figure ``bench_latency_misses``. The figures were then renewed from
R3 by ``signoff run --only ... --record`` without the DRC and LVS decks
so ``runs/signoff.csv`` now holds R3's figures.

What failed or went unchecked
-----------------------------

The lock group had nothing to compare in the clone, which had no locked copy
beside it, so it reads not applicable there. R3 is not a release: its hand-off step predates the complete views, and the
fixes that followed it (the registered prefetch front of study S2, the clock
leaves of CT6, the scan output buffers, the keep-out margin and the ECO
stage) are not in it. ``signoff run`` did not write ``runs/signoff.csv``,
because the Makefile of commit 54242d0 did not pass ``--record``; it does
now. The ECO stage was not part of ``make signoff``.
