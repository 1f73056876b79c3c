# Colyton-CPE

Colyton-CPE is the cluster centroid and position estimator of a pixel tracker's
module concentrator chip. Four 96-bit cluster streams come in, one per module.
Each lane sums the 3x3 charge window, classifies its shape, divides out the
charge-weighted x and y fractions to 1/32 pixel and adds a correction from its
own 512x32 table. A reorder buffer of 12 event slots and four 512x32 hit banks
puts the hits back in event order, and a merger sends up to four hits a cycle
on a 128-bit port. The block runs at 120 MHz on IHP SG13G2 with eight kit SRAMs
and is configured over the chip's register ring at 20 MHz.

![Routed block (run R2c): SRAM rows with the lane back ends and prefetch buffers in the two channels between them, lanes and slot table in the west column, merger at the east edge, the empty keep-out at the northeast](doc/images/colyton_cpe_routed.png)

The block is **not signed off**. Run R3, `make signoff` from a clean
checkout of commit 54242d0, took the designed clock tree (a trunk of two
roots, four branches and nine region taps, the tool's tree below each tap,
and a balancing step) through the whole flow to GDS and through every check
of the sign-off command, DRC and LVS included. The misses that it left are
listed item by item in `signoff/pending` and below: setup at the slow corner,
data slew on long merger nets, seven scan outputs without a buffer, three
register clock pins over the typical-corner slew limit, trunk wire on Metal2
and Metal3, and the latency bound, which is shown not to be attainable on
every stream at 4.0 words a cycle. Since R3 the RTL has a registered front in
each prefetch reader (study S2) and registered tag compares in the slot table
(study S3), which take the worst setup paths of R3 and of the placement after
S2 off the list, and the flow has fixes for the clock leaves, the scan outputs
and the keep-out. They are not yet in a routed or signed-off run. There is no
release yet. The RTL was frozen at commit b085225, and the three changes since
(`SLOTS`, the prefetch front and the slot-table compares) are recorded in
`runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, rotated 20, 4, 4, 4 workload | at least 4.0 words a cycle | 4.0 | bench `test=workload`, RTL of commit 6362b6f |
| Rate with independent lane counts | reported | 3.873 | bench `test=independent` |
| Last end marker to first beat | at most 14 cycles | 13 on the workload; not guaranteed: 30 events over 14 in the bench, worst 188 (after `hit_ready` was low), 37 (directed cases) | bench, every event measured |
| Bench runs, RTL | all pass | 12 of 12, also at `SLOTS` = 16 and 32 (`make bench-slots`) | bench |
| Coverage | 90% lines and branches | 99.7% of lines, 99.0% of branches (R3: 99.7%, 98.9%) | CI of commit 6362b6f |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (R3: 28 of 30, 20 of 20); the survivors have no test that kills them yet (`runs/r3_clean_signoff.rst`, `runs/s3_slot_paths.rst`) | CI of commit 6362b6f |
| Cells as placed | about 30,000 (estimate); corrected plan about 56,600 at `SLOTS` = 12 | 57,685 after placement, 63,188 in the final layout with the clock tree, padding, repairs and diodes | R3 |
| Starting utilization | 52% | 52.1% (floorplan), 53.7% placed | R3 |
| Routed setup slack, slow corner, aged | 0 | -1.680 ns, 554 endpoints, 213 ns in all (prefetch head pointer to merger output); unaged -0.983 ns | R3, `signoff` slack |
| Routed hold slack, fast corner | 0 | +0.089 ns, every corner and mode passes | R3, `signoff` slack |
| Clock insertion delay | at most 2.7 ns | 2.575 ns (slow, aged), 1.139 ns (fast) | R3, `make check-clock` (func) |
| Clock skew | at most 0.6 ns | 0.529 ns (slow), 0.226 ns (fast) | R3, `make check-clock` (func) |
| Clock slew | at most 0.4 ns at every tree pin; 150 ps at register clock pins at typical | 0 of 13,365 tree pins over 0.4 ns (worst 0.263 ns); 3 register pins at 181 ps at typical | R3, `make check-clock` (func and shift) and `signoff` clocks |
| Clock trunks on Metal4 and Metal5 at double width | all trunk wire | 4,466 um of trunk wire on lower layers on 660 nets, 311 um of `core_clk` narrow | R3, trunk report of `make check-clock` |
| Data slew, capacitance, fanout | 1 ns, kit limits, 8 | 554 pins over 1 ns slew at slow (merger nets), capacitance and fanout pass; 7 scan outputs without a buffer | R3, `signoff` electrical |
| Nothing on TopMetal2, TM2.bR | none | 0 shapes | R3, `make check-topmetal2` |
| Static IR drop | at most 2% per rail | 1.38 mV (0.12%) on VDD, 1.19 mV (0.10%) on VSS, fed at the TopMetal1 crossings | R3, `signoff` ir |
| Power on the workload | reported | 32.5 mW at typical (R1: 34.8 mW) | R3, `signoff` power |
| Routing and antennas | clean | no global-route overflow, 0 detailed-route violations, 44 diodes and two more repair rounds to 0 | R3 |
| DRC and LVS | clean | DRC passes (3 of 3 items, 8,867 s); LVS passes with the SRAMs as black boxes | R3, `signoff` drc and lvs |
| Scan chains | at most 600 flops, ring flops alone | 16 chains of at most 467 core flops and a ring chain of 105 | R3, `make scan-shift-final` |
| No unknown control output after reset | none | passes (RTL) | R3, `make xcheck` |

R3 ran on commit 54242d0, before the prefetch front of study S2. With the
front and the clock, scan and keep-out fixes, run R4 (commit d521f07) placed
at -2.402 ns and routed at -1.381 ns (329 endpoints, still reader to merger
first), with no register clock pin over 150 ps at typical, no diode on a
clock net, no narrow trunk wire and every port buffered; the trunk wire
below Metal4 and the data slew on merger nets stay as in R3
(`runs/r4_front_and_leaves.rst`). With
the slot-table compares of study S3 as well, three placements gave -1.352 to
-1.775 ns, now led by paths from the core registers into the lanes.

Figures of the flow runs are described in `runs/`. The timing figures rest
on the kit's SRAM Liberty views as given, whose fast view is characterized at
-55 C while the fast corner is at -40 C.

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
(the flow to GDS and the routed picture), `make signoff` (the flow to GDS from
a clean checkout, the own checks `check-clock`, `check-topmetal2`, `xcheck`
and `scan-shift-final` with their self-tests, every check of `signoff run`
with `--record`, then the hand-off views and the self-test of their abstract
check, `handoff-lef-selftest`; it fails where one of them fails), `make mutants` (coverage and mutants), `make model`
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
flow run. `make eco` is the ECO stage on a routed variant. It repairs drive,
setup and hold on the extracted block, buffers output ports, and routes again
the changed nets and the nets whose wire lies over a changed cell. On R4's
database (run E2) it routed clean in 83 minutes and took sign-off's setup
from -1.381 to -0.949 ns and the slew misses from 534 to 100 pins. It is not
yet part of `make signoff`.
