# Colyton-CPE

Colyton-CPE is the cluster centroid and position estimator of a pixel tracker's
module concentrator chip. Four 96-bit cluster streams come in, one per module.
Each lane sums the 3x3 charge window, classifies its shape, divides out the
charge-weighted x and y fractions to 1/32 pixel and adds a correction from its
own 512x32 table. A reorder buffer of 12 event slots and four 512x32 hit banks
puts the hits back in event order, and a merger sends up to four hits a cycle
on a 128-bit port. The block runs at 120 MHz on IHP SG13G2 with eight kit SRAMs
and is configured over the chip's register ring at 20 MHz.

![Routed block (run R5, release 1.0): SRAM rows with the lane back ends and prefetch buffers in the two channels between them, lanes and slot table in the west column, merger at the east edge, the empty keep-out at the northeast](doc/images/colyton_cpe_routed.png)

The block is **not signed off**. Release 1.0 is commit f26cc97: run R5 ran
`make signoff` on it from a clean checkout, and its hand-off views were built
by the same run (`runs/r5_release_signoff.rst`). The sign-off command's
verdict on it was

    SIGNOFF FAIL colyton_cpe (not signed off): 24 passed; failed: antenna; open: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Closed in R5: function, coverage, mutants, equivalence, crossings,
constraints, clocks (insertion, skew, slew), hold, capacitance, fanout,
placement, grid, routing, power, IR drop, DRC and LVS. Open: setup, data
slew, one antenna net, trunk wire below Metal4 and the latency bound.

Every figure in the table below comes from R5 unless the row says otherwise.
What is open is listed item by item in the release notes and in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, rotated 20, 4, 4, 4 workload | at least 4.0 words a cycle | 4.0 | R5, bench `test=workload` |
| Rate with independent lane counts | reported | 3.873 | R5, bench `test=independent` |
| Last end marker to first beat | at most 14 cycles | 13 on the workload; not guaranteed: worst 188 after `hit_ready` was low, 37 in the directed cases | R5, bench, every event measured |
| Bench runs, RTL and gate level | all pass | 12 of 12 on the RTL; gate-level runs pass | R5, `signoff` bench and gatesim |
| Coverage | 90% lines and branches | 99.7% of lines, 99.0% of branches | R5, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control (survivors: the reset of `u_config.decode`, which no check drawn from the specification can catch, and the slot table's pair compare, caught since commit 535a290 by the case `pair_new_tags`) | R5, `signoff` mutants |
| Cells as placed | about 30,000 (estimate); corrected plan about 56,600 at `SLOTS` = 12 | 57,128 after placement, 61,724 instances in the final netlist (without fill) with the clock tree, padding, hold and repair buffers and diodes | R5 |
| Starting utilization | 52% | 52% set in the floorplan, 53.9% placed (cells and macros over the core less the keep-out) | R5 |
| Routed setup slack, slow corner, aged | 0 | -1.669 ns, 460 of 14,935 endpoints, 147.4 ns in all (readers to merger 190, lanes to slot table 92) | R5, `signoff` slack |
| Routed hold slack | 0 | +0.102 ns at fast, every corner and mode passes | R5, `signoff` slack |
| Clock insertion delay | at most 2.7 ns | 2.527 ns (slow, aged), 1.130 ns (fast) | R5, `make check-clock` (func) |
| Clock skew | at most 0.6 ns | 0.488 ns (slow), 0.195 ns (fast) | R5, `make check-clock` (func) |
| Clock slew | at most 0.4 ns at every tree pin; 150 ps at register clock pins at typical | 0 of 13,603 tree pins over 0.4 ns (worst 0.286 ns); sign-off's clock group passes | R5, `make check-clock` (func and shift) and `signoff` clocks |
| Clock trunks on Metal4 and Metal5 at double width | all trunk wire | 4,387.5 um of trunk wire on Metal2 and Metal3 beyond pin access on 684 nets; no narrow trunk wire | R5, trunk report of `make check-clock` |
| Data slew, capacitance, fanout | 1 ns, kit limits, 8 | 744 pins over 1 ns at slow (worst 1.865 ns) and 6 at typical (1.086 ns), all on long reader-to-merger nets; capacitance and fanout pass; every port buffered | R5, `signoff` electrical |
| Antenna ratio | kit rules | 1 net over (Metal2, 307 against 200) after five repair rounds; the only failure of the verdict | R5, `signoff` antenna |
| Nothing on TopMetal2, TM2.bR | none | 0 shapes | R5, `make check-topmetal2` |
| Static IR drop | at most 2% per rail | 1.41 mV (0.12%) on VDD, 1.89 mV (0.16%) on VSS, fed at the TopMetal1 crossings | R5, `signoff` ir |
| Power on the workload | reported | 34.7 mW at typical | R5, `signoff` power |
| Routing | clean | no global-route overflow, 0 detailed-route violations, 209 diodes | R5 |
| DRC and LVS | clean | DRC passes (3 of 3 items, 8,858 s), no waiver; LVS passes with the SRAMs as black boxes | R5, `signoff` drc and lvs |
| Scan chains | at most 600 flops, ring flops alone | 16 chains of at most 474 core flops and a ring chain of 105, shifted on the final netlist | R5, `make scan-shift-final` |
| No unknown control output after reset | none | passes | R5, `make xcheck` |

The timing figures rest on the kit's SRAM Liberty views as given, whose fast
view is characterized at -55 C while the fast corner is at -40 C.

## Release notes, 1.0

Release 1.0 hands over the routed database of R5 with the views of
`make handoff` (GDS, netlists, SPEF, Liberty, SDC, LEF, long-life set-up,
summaries and a manifest; see `doc/integration.rst`). It is not signed off.
Open at the release, each with its figure in R5:

- Setup at the slow corner, aged: -1.669 ns at 460 endpoints, mostly the
  wire of about 700 um from the prefetch readers in the channels to the
  merger at the east edge.
- Data slew: 744 pins over 1 ns at slow and 6 at typical, on the same long
  nets.
- Antenna: one net, lane 2's table access request, over the Metal2 ratio.
- Clock trunk wire below Metal4: 4,387.5 um on 684 nets, from the detailed
  router (three attempts recorded in `runs/`).
- Latency bound: not guaranteed for every stream at 4.0 words a cycle
  (worst 188 cycles in the bench after `hit_ready` was low; three attempts
  recorded in `runs/`).

Since the release, on main and not yet in a sign-off run:

- a lane copy of the table access request (study S4);
- a wire table for the flow's estimates fitted to sign-off's extraction (run
  RC1, which found Metal5's capacitance underestimated by more than half on
  the nets that miss slew);
- a second timing repair at global route after the antenna repair, whose
  diodes and jumpers had taken the block from -0.163 to -1.826 ns unrepaired
  (runs R6 and G1);
- SRAM clock pins aimed 0.25 ns ahead of the registers by the clock balance,
  since balanced like any other sink they came 0.6 ns after their capture
  registers (run CK1: -0.188 to -0.013 ns after the tree);
- the ECO stage in `make signoff`, in two passes, the second on an
  extraction of the first pass's routed block (run E3 on R5's database with
  one pass: -1.669 to -1.074 ns, 744 to 116 slew pins, no antenna net; run E4
  showed why the passes share one session);
- the directed case `pair_new_tags`, and `make signoff` running the abstract
  check's self-test after the hand-off.

Run R8, a clean `make signoff` of this state, was stopped in its ECO stage.
Sign-off's timing groups on its routed flow database (`runs/r8_flow_signoff.rst`)
gave setup -0.439 ns at 20 endpoints (2.77 ns in all, against R5's 460 and
147.4 ns), hold +0.105 ns, 249 slew pins, clocks passing and no antenna net.
Every failing path ends at the merger's beat registers, and the ECO's first
pass estimated +0.023 ns before it was stopped. These figures are not in the
table above, which holds the last complete sign-off run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, four-state reset check, scan shift simulation |
| `model/` | transaction-level reference model; Murphi models of the reorder buffer |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the floorplan, power grid, scan, placement, clock tree and routing hooks |
| `scripts/` | long-life set-up generator, floorplan, clock, TopMetal2, reset and scan checks, power feed points, hand-off views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | table and records of the flow runs |

## Tools

The project needs the `signoff` command (sign-off of the block; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, Python 3, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and
rumur for `make model`.

## Commands

The test command, which CI runs on every landing, is

    make ci

It runs the reference model's self-test, checks that the directed cases are
what the model writes, runs the four-state reset check, runs
`signoff run signoff/colyton_cpe.toml --only lock,design,bench,mutants,coverage`,
takes the flow
through detailed placement with its constraint, macro and supply checks, holds
the placed design to the floorplan and scan targets (and shows that check
failing on planted faults), runs `signoff run --early` on the placed database,
and shifts a pattern through every scan chain.

Other targets: `make place` (the flow through detailed placement), `make final`
(the flow to GDS and the routed picture), `make eco` (the ECO stage on the
routed database), `make signoff` (from a clean checkout: the flow to GDS, the
ECO stage, the own checks `check-clock`, `check-topmetal2`, `xcheck` and
`scan-shift-final` with their self-tests on the ECO's layout, every check of
`signoff run` with `--record` on it, then the hand-off views and the
self-test of their abstract check, `handoff-lef-selftest`; it fails where one
of them fails), `make mutants` (coverage and mutants), `make model`
(the Murphi models, outside CI, about nine minutes), `make xcheck-selftest` and
`make scan-shift-selftest`.

`make handoff` writes into `build/handoff/VARIANT/` the GDS, three netlists
(for simulation without fill and diodes, for timing with diodes, and with
supply pins for LVS), SPEF for the slow, typical and fast corners, Liberty
models of the block per mode for the slow corner aged and unaged, typical and
fast, SDC per mode, the LEF abstract with the keep-out left open (checked by
`scripts/handoff_lef_check.tcl`), the long-life set-up with its generator's
log, the timing summaries, the clock figures and trunk report, power and IR
drop from the sign-off run of the same database, and a manifest of every file
with its run and commit. The checks and the hand-off read the routed variant
`VARIANT` (default `FLOW_VARIANT`, or `base`).

The flow reruns a stage when the content of its inputs changes: `flow/config.mk`,
the files named by the stage's ORFS hook variables, the project files they
source, and the long-life set-up. The sums are kept per variant in
`build/flow/objects/.../stamps/`, so touching a file reruns nothing, and every
later stage follows one that reruns.

`make bench-slots` runs the bench at `SLOTS` = 12, 16 and 32, and
`make unit-sizes` writes the specification's size tables from the RTL and a
flow run.

`make eco` is the ECO stage on the routed database, written into the
variant `base_eco`. It runs in two passes within one session. A pass repairs
drive, setup and hold, buffers output ports, legalizes only the cells that it
added or changed, and routes again the changed nets and the nets whose wire
lies over a changed cell, then repairs antennas. The first pass times the
nets that it changes on placement estimates; the second repairs on an
extraction of the first pass's routed block, so it sees those nets as
routed. The stage fails while its own report lists violations, and
`make signoff` signs off its variant.
