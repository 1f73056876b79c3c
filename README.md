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

The block is **not signed off**. Run R1 took it from a clean checkout through
the whole flow to GDS with no routing violations, and the sign-off command and
the project's own checks gave the misses listed in `signoff/pending`. Since
then the clock tree is a designed structure (a trunk of two roots, four
branches and nine region taps, the tool's tree below each tap, and a
balancing step), `SLOTS` is 12, and run R2c takes that design through the
flow. The latency bound of 14 cycles is shown not to be attainable on every
stream at 4.0 words a cycle, and stays open with its figures. The RTL was
frozen at commit b085225; the one change since (`SLOTS`) is recorded in
`runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, rotated 20, 4, 4, 4 workload | at least 4.0 words a cycle | 4.0 | bench `test=workload`, RTL with `SLOTS` = 12 |
| Rate with independent lane counts | reported | 3.873 | bench `test=independent` |
| Last end marker to first beat | at most 14 cycles | 13 on the workload; not guaranteed: 30 events over 14 in the bench, worst 188 (after `hit_ready` was low), 37 (directed cases) | bench, every event measured |
| Bench runs, RTL | all pass | 12 of 12, also at `SLOTS` = 16 and 32 (`make bench-slots`) | bench |
| Coverage | 90% lines and branches | 99.7% of lines, 98.9% of branches | CI of commit 6d999fe |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI of commit 6d999fe |
| Cells as placed | about 30,000 (estimate); corrected plan about 56,600 at `SLOTS` = 12 | 57,685 after placement, 63,188 in the final layout with the clock tree, padding, repairs and diodes | R2c |
| Starting utilization | 52% | 52.1% (floorplan), 53.7% placed | R2c |
| Routed setup slack, slow corner, aged | 0 | -1.680 ns, 554 endpoints, 213 ns in all (prefetch head pointer to merger output); R1: -1.066 ns | R2c, `signoff` timing |
| Routed hold slack, fast corner | 0 | +0.089 ns, every corner and mode passes; R1: -0.031 ns | R2c, `signoff` timing |
| Clock insertion delay | at most 2.7 ns | 2.575 ns (slow, aged), 1.139 ns (fast); R1: 2.743 ns | R2c, `make check-clock` (func) |
| Clock skew | at most 0.6 ns | 0.529 ns (slow), 0.226 ns (fast); R1: 0.797 ns | R2c, `make check-clock` (func) |
| Clock slew | at most 0.4 ns at every tree pin; 150 ps at register clock pins at typical | 0 of 13,365 tree pins over 0.4 ns (worst 0.263 ns); 3 register pins at 181 ps at typical | R2c, `make check-clock` (func and shift) and `signoff` clocks |
| Clock trunks on Metal4 and Metal5 at double width | all trunk wire | 4,466 um of trunk wire on lower layers on 660 nets, 311 um of one net narrow; R1: 2,998 um on 395 nets | R2c, trunk report of `make check-clock` |
| Data slew, capacitance, fanout | 1 ns, kit limits, 8 | 554 pins over 1 ns slew at slow (merger nets), capacitance and fanout pass; 7 scan outputs without a buffer | R2c, `signoff` electrical |
| Nothing on TopMetal2, TM2.bR | none | R1: 0 shapes | R2c, `make check-topmetal2` |
| Static IR drop | at most 2% per rail | R1: 1.856 mV (0.15%); every followpin rail reaches the grid (floorplan check, R2c) | R2c sign-off |
| Power on the workload | reported | R1: 34.8 mW (20.1 mW in the clock tree) | R2c sign-off |
| Routing and antennas | clean | no global-route overflow, 0 detailed-route violations, 44 diodes and two more repair rounds to 0 | R2c |
| DRC and LVS | clean | not run on R2c (R1: both pass with the SRAMs as black boxes, density not checked) | R1 |
| Scan chains | at most 600 flops, ring flops alone | 16 chains of at most 467 core flops and a ring chain of 105 (floorplan check, R2c) | R2c, `make scan-shift-final` |
| No unknown control output after reset | none | passes (RTL) | R2c, `make xcheck` |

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
| `doc/` | specification, interface, design review |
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
a clean checkout, the own checks `check-clock`, `check-topmetal2`, `xcheck`,
`scan-shift-final` with their self-tests, the timing summaries and hand-off
views of `make handoff`, and then every check of `signoff run`; it fails where
one of them fails), `make mutants` (coverage and mutants), `make model` (the
Murphi models, outside CI, about nine minutes), `make xcheck-selftest` and
`make scan-shift-selftest`. `make handoff` writes the netlist, SPEF, LEF,
Liberty per corner, SDC per mode, GDS and the long-life set-up into
`build/handoff/base/`.

The flow reruns a stage when the content of its inputs changes: `flow/config.mk`,
the files named by the stage's ORFS hook variables, the project files they
source, and the long-life set-up. The sums are kept per variant in
`build/flow/objects/.../stamps/`, so touching a file reruns nothing, and every
later stage follows one that reruns.

`make bench-slots` runs the bench at `SLOTS` = 12, 16 and 32, and
`make unit-sizes` writes the specification's size tables from the RTL and a
flow run. `make eco` is the ECO stage on a routed variant: its repair works
(on R1 it took setup from -1.066 to -0.231 ns and cleared hold), but its
detailed route does not converge yet, so `make signoff` does not use it.
