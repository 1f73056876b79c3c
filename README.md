# Colyton-CPE

Colyton-CPE is the cluster centroid and position estimator of a pixel tracker's
module concentrator chip. Four 96-bit cluster streams come in, one per module.
Each lane sums the 3x3 charge window, classifies its shape, divides out the
charge-weighted x and y fractions to 1/32 pixel and adds a correction from its
own 512x32 table. A reorder buffer of 12 event slots and four 512x32 hit banks
puts the hits back in event order, and a merger sends up to four hits a cycle
on a 128-bit port. The block runs at 120 MHz on IHP SG13G2 with eight kit SRAMs
and is configured over the chip's register ring at 20 MHz.

![Routed block (run R8, release 1.1): SRAM rows with the lane back ends and prefetch buffers in the two channels between them, lanes and slot table in the west column, merger at the east edge, the empty keep-out at the northeast](doc/images/colyton_cpe_routed.png)

The block is **not signed off**. Release 1.1 is run R8: `make signoff
SIGNOFF_VARIANT=base` on a clean clone of commit 6ed2a34 (whose flow inputs
are those of commit d2bed1f, where R8's flow stages ran). It signs off the
flow's routed database rather than the ECO stage's, because that commit's
ECO broke clock wires (`runs/e5_eco_clock_wires.rst`). The hand-off views
were built by the same run (`runs/r8_flow_signoff.rst`). The sign-off
command's verdict was

    SIGNOFF FAIL colyton_cpe (not signed off): 24 passed; failed: antenna; open: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The antenna group failed only on its open-item row: no net breaks the
antenna rule, and the command asked for the row to be removed, which it
now is. Closed in R8: function, coverage, mutants, equivalence, crossings,
constraints, clocks (insertion, skew, slew), hold, capacitance, fanout,
antennas, placement, grid, routing, power, IR drop, DRC and LVS. Open:
setup, data slew, trunk wire below Metal4 and the latency bound.

Since the release, run R9 (`make signoff` of commit d1b7a80 in R8's clone,
on the ECO stage's layout, run E8) read setup -0.251 ns at 5 endpoints and 4
slew pins, the ECO's own figures, but the ECO's routing fails sign-off beside
the clock wires that it keeps. Its verdict:

    SIGNOFF FAIL colyton_cpe (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Routing shows 309 Metal4 and Metal5 spacing violations beside clock wires
and a short, LVS fails on that short, and DRC finds 398 Metal4 and Metal5
spacing misses (`runs/e8_eco_sizing.rst`). The ECO's layout is therefore
not released. `make signoff` signs off the ECO's layout by
default; `SIGNOFF_VARIANT=base` signs off the flow's database, as release
1.1 does.

Every figure in the table below comes from R8 unless the row says otherwise.
What is open is listed item by item in the release notes and in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, rotated 20, 4, 4, 4 workload | at least 4.0 words a cycle | 4.0 | R8, bench `test=workload` |
| Rate with independent lane counts | reported | 3.873 | R8, bench `test=independent` |
| Last end marker to first beat | at most 14 cycles | 13 on the workload; not guaranteed: worst 188 after `hit_ready` was low, 37 in the directed cases | R8, bench, every event measured |
| Bench runs, RTL and gate level | all pass | 16 of 16 bench items on the RTL; 24 of 24 gate-level items | R8, `signoff` bench and gatesim |
| Coverage | 90% lines and branches | 99.7% of lines, 99.0% of branches | R8, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control (survivor: the reset of `u_config.decode`, which no check drawn from the specification can catch) | R8, `signoff` mutants |
| Cells as placed | about 30,000 (estimate); corrected plan about 56,600 at `SLOTS` = 12 | 45,624 after synthesis, 57,142 after placement, before the clock tree, padding, hold and repair buffers and diodes | R8 |
| Starting utilization | 52% | 52% set in the floorplan, 53.9% placed (cells and macros over the core less the keep-out) | R8 |
| Routed setup slack, slow corner, aged | 0 | -0.439 ns, 20 of 14,942 endpoints, 2.77 ns in all, every one at the merger's beat registers (R5: -1.669 ns at 460); the ECO's layout, not released: -0.251 ns at 5 endpoints (R9, `signoff` slack), -0.058 ns at 3 with the ECO's own path sizing (E9, the ECO's extraction) | R8, `signoff` slack |
| Routed hold slack | 0 | +0.105 ns at fast, every corner and mode passes | R8, `signoff` slack |
| Clock insertion delay | at most 2.7 ns | 2.440 ns (slow, aged), 1.078 ns (fast) | R8, `make check-clock` (func) |
| Clock skew | at most 0.6 ns | 0.517 ns (slow), 0.232 ns (fast) | R8, `make check-clock` (func) |
| Clock slew | at most 0.4 ns at every tree pin; 150 ps at register clock pins at typical | 0 of 13,511 tree pins over 0.4 ns (worst 0.295 ns); sign-off's clock group passes | R8, `make check-clock` (func and shift) and `signoff` clocks |
| Clock trunks on Metal4 and Metal5 at double width | all trunk wire | 3,905.6 um of trunk wire on Metal2 and Metal3 beyond pin access on 624 nets; no narrow trunk wire | R8, trunk report of `make check-clock` |
| Data slew, capacitance, fanout | 1 ns, kit limits, 8 | 249 pins over 1 ns at slow (worst 1.304 ns), none at typical, on the long reader-to-merger nets (R5: 744); capacitance and fanout pass; every port buffered; the ECO's layout, not released: 4 pins (worst 1.187 ns, R9) | R8, `signoff` electrical |
| Antenna ratio | kit rules | no net over the ratio | R8, `signoff` antenna |
| Nothing on TopMetal2, TM2.bR | none | 0 shapes | R8, `make check-topmetal2` |
| Static IR drop | at most 2% per rail | 1.49 mV (0.12%) on VDD, 1.21 mV (0.10%) on VSS, fed at the TopMetal1 crossings | R8, `signoff` ir |
| Power on the workload | reported | 35.4 mW at typical | R8, `signoff` power |
| Routing | clean | no global-route overflow, 0 detailed-route violations; the ECO's layout fails sign-off's routing check: 309 Metal4 and Metal5 spacing violations beside clock wires and one short (R9) | R8; R9, `signoff` routing |
| DRC and LVS | clean | DRC passes (3 of 3 items, 11,376 s), no waiver; LVS passes with the SRAMs as black boxes; the ECO's layout: DRC fails (398 Metal4 and Metal5 spacing misses), LVS fails on one short (R9) | R8; R9, `signoff` drc and lvs |
| Scan chains | at most 600 flops, ring flops alone | 16 chains of at most 474 core flops and a ring chain of 105, shifted on the final netlist | R8, `make scan-shift-final` |
| No unknown control output after reset | none | passes | R8, `make xcheck` |

The timing figures rest on the kit's SRAM Liberty views as given, whose fast
view is characterized at -55 C while the fast corner is at -40 C.

## Release notes, 1.1

Release 1.1 hands over the routed flow database of R8 with the views of
`make handoff` (GDS, netlists, SPEF, Liberty, SDC, LEF, long-life set-up,
summaries and a manifest; see `doc/integration.rst`). It is not signed off.
Against release 1.0 (run R5, commit f26cc97) it has a lane copy of the table
access request (study S4), a wire table for the flow's estimates fitted to
sign-off's extraction (run RC1), a second timing repair at global route
after the antenna repair (runs R6 and G1), and SRAM clock pins aimed
0.25 ns ahead of the registers (run CK1). Open at the release, each with its
figure in R8:

- Setup at the slow corner, aged: -0.439 ns at 20 endpoints, all at the
  merger's beat registers, from the prefetch readers' select and count
  registers through minimum-size gates on long wires.
- Data slew: 249 pins over 1 ns at slow, on the same long nets.
- Clock trunk wire below Metal4: 3,905.6 um on 624 nets, from the detailed
  router (three attempts recorded in `runs/`).
- Latency bound: not guaranteed for every stream at 4.0 words a cycle
  (worst 188 cycles in the bench after `hit_ready` was low; three attempts
  recorded in `runs/`).

The ECO stage, which is meant to close the first two, ran on R8's database
but broke 123 clock nets' wires (its router rewrites clock wires that it
reads back, run E5), so its result was not signed off.

Since the release, on main: the ECO copies every clock net's wire before its
first pass and puts the copies back after each routing, and its last pass
only resizes cells, buffers slew drivers that have no stronger size, and
takes setup by its own sizing loop on the routed extraction. On R8's
database the ECO then gave -0.251 ns at 5 endpoints and 4 slew pins with the
resizer's sizing (run E8, signed off as R9 with the same figures) and
-0.058 ns at 3 endpoints and 4 slew pins with its own loop (run E9, the
ECO's extraction). Its clock tree passes `make check-clock` but for the
trunk layers, as in R8. Its routing does not pass sign-off: the router reads
the kept clock trunks at the default width and routes other nets too close
to them (309 Metal4 and Metal5 spacing violations in R9), and a clock net
that it had moved came back over two nets (one short; DRC and LVS fail). Routing
with the clock nets as special wiring (run E10) did not converge and is not
applied (`runs/e8_eco_sizing.rst`).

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
variant `base_eco`. It runs in three passes within one session. The first
repairs drive, setup and hold, buffers output ports, legalizes only the cells
that it added or changed, and routes again the changed nets and the nets
whose wire lies over a changed cell, then repairs antennas. It times the
nets that it changes on placement estimates. The second and third passes
work on an extraction of the routed block, so they see those nets as
routed, and only resize cells and buffer slew drivers that have no stronger
size. The wire of every clock net is copied before the first pass. While the
router runs, the nets' non-default rules are off and each clock wire is
given to it as fixed wiring, with patches that show the trunks at their
drawn width and the rule's spacing, since the router reads wires back at the
default width (`runs/e11_fixed_clock_wires.rst`); the copies are put back
after it. The stage fails while its own report lists violations, and
`make signoff` signs off its variant (`SIGNOFF_VARIANT=base` signs off the
flow's routed database instead, as in run R8).
