# Colyton-CPE

Colyton-CPE is the cluster centroid and position estimator of a pixel tracker's
module concentrator chip. Four 96-bit cluster streams come in, one per module.
Each lane sums the 3x3 charge window, classifies its shape, divides out the
charge-weighted x and y fractions to 1/32 pixel and adds a correction from its
own 512x32 table. A reorder buffer of 12 event slots and four 512x32 hit banks
puts the hits back in event order, and a merger sends up to four hits a cycle
on a 128-bit port. The block runs at 120 MHz on IHP SG13G2 with eight kit SRAMs
and is configured over the chip's register ring at 20 MHz.

![Placed block (run R18, `make place-report`): SRAM rows with the lane back ends and SRAM interface registers in the two channels, lane front ends and slot table in the west column, merger and the four prefetch buffers in the east column, the empty keep-out at the northeast](doc/images/colyton_cpe_placed.png)

The block is **not signed off**. Its present layout is run R19: R18's flow
database (the RTL with 24-word prefetch buffers, and an antenna diode beside
every SRAM input and every gate that an SRAM output drives, from an empty
build folder at commit 88fdd03) through the ECO stage of commit c54ef2e, which
moves every SRAM read capture register that stands more than 20 um from its
SRAM pin in front of the pin (`runs/r19_read_registers.rst`). The farthest
load of an SRAM output stands 105 um from its pin, the largest load on an SRAM
output is 26.5 fF against its limit of 64 fF, and the worst SRAM read has
+0.050 ns of setup slack. The sign-off command's slack and electrical groups
pass once the two rows of R18's misses are out of `signoff/pending`, and so do
DRC (no waiver), LVS, routing and antennas. The run in `make signoff`, which
read `signoff/pending` with those rows still in it, gave SIGNOFF FAIL on them
alone (`runs/r19_read_registers.rst`). The goals' group is open on the latency
bound. `make signoff` as a whole also fails on the project's own trunk-layer
check (`check-clock`), which is listed in `signoff/pending` too.

The wire inside an SRAM and a driver that joins a net only above a given
layer are both unseen by the router's antenna check, so nets into the SRAMs
could break the kit's antenna ratio in the GDS while the check passed. Each
SRAM input now has a diode placed in the floorplan in front of its pin, and
the SRAM clock pins and the gates behind the SRAM outputs get theirs before
global routing. `make check-antenna` measures the ratio in the GDS with a
copy of the kit's deck that counts a driver or diode only from the metal that
joins it. On R19 it finds no SRAM net over the ratio, and five gates at 200.0
to 204.5 against 200, three of them behind stream input ports, which stand
under the 220 allowed with that copy (integration notes, Pins).

The 24-word buffers keep each lane's reader going while the merger serves the
other lanes, so with 0 to 16 clusters a lane varying from event to event the
output no longer limits the rate: 3.845 words a cycle against the 3.859 that the
loads and 12 slots allow, where 16 words gave 3.706 (specification, Banks,
prefetch and merger; run W1). The buffers did not fit the channels (R16's
detailed routing stalled where lanes 2 and 3 meet), so all four sit in the
east column with the merger, and the macro block stands 130 um west of the
keep-out so that the column is 60% used at placement. With a 30 um gap it was
74% used and detailed routing stalled beside the hit pins (R17e). R17f's
detailed routing ended at 0 violations in 13 minutes.

Open items stand in `signoff/pending`. The starting utilization is 54.5%
against 52% within one point, since the buffers grew after the outline was
fixed, and the diodes add 0.3 points. The latency bound is not guaranteed for every stream at 4.0 words a
cycle, and the bench's worst case is 317 cycles, after `hit_ready` was low;
with varying loads complete events queue for the output while every slot is
held (67 cycles at 12 slots). The clock trunk wire below Metal4 is 53.1 um on
21 nets, at most 5.4 um on one, so `make signoff` fails on `check-clock`. The
route stage routes the clock trunks first, on their own, with Metal2 and
Metal3 closed beyond 1.0 um of their pins and the windows of different nets
kept apart (`flow/route_clock_first.tcl`), and holds them while the other
nets are routed. `make signoff` signs off the ECO's layout by default;
`SIGNOFF_VARIANT=base` signs off the flow's database.

A review of R17f's tree found that `scan_en` is timed from the ideal clock
edge while every other `core_clk` port is timed from the clock at the
registers, so the hold repair after the tree added 1,163 buffers in R17f, most
of them for scan enable pins (`doc/design_review.rst`, F5), and 732 in R18,
whose tree R19 keeps.
The constraint has not been changed.

Release 1.3 (run R12) is the layout of the RTL before the latency hold was
removed. No hand-off of the present RTL has been released. The bench rows
come from `make ci` at commit c79f9b8 (run CI21); the RTL and testbench have
not changed since, and CI25 at e599521 gave the same rates. The layout rows
come from R19's sign-off and own checks, except the cell counts and the
starting utilization, which come from R18's flow stages that R19 keeps.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate, rotated 20, 4, 4, 4 workload | at least 4.0 words a cycle | 4.0 | CI21, bench `test=workload` |
| Rate after a lagging lane, and after one lost cycle | 4.0 words a cycle (sustained rate) | 4.0 after 30 events with one lane at four times the load, for each lane; 4.0 after each of 121 one-cycle disturbances of the workload (table write, `hit_ready` low, idle source), at 12 and 32 slots | CI21, bench `test_lag`, `test_disturb`; `make bench-slots` at 98a7c17 |
| Rate with independent lane counts | reported | 4.0 over the middle of 48 events | CI21, bench `test=independent` |
| Rate with the lanes' loads varying (0 to 16 clusters a lane in each of 1,200 events, `hit_ready` high) | the sustained rate, as far as the loads and the slots allow (the bench asks at least 98% of that allowance) | 3.845 words a cycle against 3.859 (99.6%) at 12 slots; over seeds 1 to 4, 98.8 to 99.6% at 12 slots and 98.7 to 100% at 32; 16-word buffers: 3.706 (96.0%) | CI21, bench `test_loads`; seeds 2 to 4 and 32 slots run by hand at 369fbfa |
| Last end marker to first beat | at most 14 cycles | 13 on the workload; not guaranteed: 676 events over 14 in the bench, worst 317 after `hit_ready` was low, 264 in `tag_span`, 67 in `test_loads` (628 events), 37 in the other directed cases | CI21, bench, every event measured |
| Bench runs, RTL and gate level | all pass | 16 of 16 bench items on the RTL; 24 of 24 gate-level items on R19's layout | R19, `signoff` bench and gatesim |
| Coverage | 90% lines and branches | 99.7% of lines, 99.0% of branches | CI21, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control (survivor: the reset of `u_config.decode`, which no check drawn from the specification can catch) | CI21, `signoff` mutants |
| Cells as placed | about 30,000 (estimate); corrected plan about 56,600 at `SLOTS` = 12 | 62,093 after placement with the 1,860 diodes at the SRAM inputs, before the clock tree, hold and repair buffers and the other diodes (R17f: 48,806 after synthesis with ABC's buffers and ties, 60,274 after placement; 45,358 in R17g's final netlist, buffers and ties aside) | R18 flow stages; R17f and R17g |
| Starting utilization | 52% | 54.5% of the core less the keep-out at the floorplan, cells with scan flops, ties and the 1,860 antenna diodes at the SRAM inputs (0.3 points), and the eight SRAMs (open, `signoff/pending`) | R18 and CI32, `make check-floorplan` |
| Routed setup slack, slow corner, aged | 0 | +0.031 ns in `func` (a merger path), +7.047 ns in `shift`; the SRAM reads +0.050 ns or more (the flow's database: -0.191 ns at 19 endpoints, the ECO's extraction) | R19, `signoff` slack |
| Routed hold slack | 0 | +0.104 ns at fast, +0.276 ns at slow unaged, every mode passes | R19, `signoff` slack |
| Clock insertion delay | at most 2.7 ns | 2.186 ns (slow, aged), 0.955 ns (fast) | R19, `make check-clock` (func) |
| Clock skew | at most 0.6 ns | 0.563 ns (slow), 0.206 ns (fast) | R19, `make check-clock` (func) |
| Clock slew | at most 0.4 ns at every tree pin; 150 ps at register clock pins at typical | 0 of 14,728 tree pins over 0.4 ns (worst 0.197 ns); sign-off's clock group passes | R19, `make check-clock` (func and shift) and `signoff` clocks |
| Clock trunks on Metal4 and Metal5 at double width and spacing | all trunk wire | 53.1 um of trunk wire on Metal2 and Metal3 beyond pin access on 21 nets, at most 5.4 um on one net (open, `signoff/pending`); no narrow trunk wire; no shape of another net, and no SRAM pin or obstruction, within 0.42 um of the double-width trunk wire | R19, trunk report of `make check-clock` |
| Data slew, capacitance, fanout | 1 ns, kit limits, 8 | no pin over its limit: worst slew 0.991 ns (`u_merger/_9555_/B`), largest SRAM output load 26.5 fF against 64 fF (`u_table3/u_sram/A_DOUT[4]`); every port buffered | R19, `signoff` electrical |
| Antenna ratio | kit rules | no net over the ratio in sign-off's check; in the GDS, with a driver or diode counted only from the metal that joins it, no SRAM net over 200 and five gates at 200.0 to 204.5, three of them behind stream input ports (up to 220 may stand with that deck) | R19, `signoff` antenna and `make check-antenna` |
| Nothing on TopMetal2, 0 shapes.bR | none | 0 shapes | R19, `make check-topmetal2` |
| Static IR drop | at most 2% per rail | 1.75 mV (0.15%) on VDD, 1.54 mV (0.13%) on VSS, fed at the TopMetal1 crossings | R19, `signoff` ir |
| Power on the workload | reported | 34.6 mW at typical | R19, `signoff` power |
| Routing | clean | 0 violations, opens or shorts in sign-off's routing check (6 of 6 items); the flow's and the ECO's routings each ended at 0 violations | R19, `signoff` routing |
| DRC and LVS | clean | DRC passes (3 of 3 items, 9,524 s, no waiver); LVS passes (11 of 11 items) with the SRAMs as black boxes | R19, `signoff` drc and lvs |
| Scan chains | at most 600 flops, ring flops alone | 15 core chains of at most 538 flops and a ring chain of 105, shifted on the final netlist | R19, `make scan-shift-final` |
| No unknown control output after reset | none | passes | R19, `make xcheck` |

The timing figures rest on the kit's SRAM Liberty views as given, whose fast
view is characterized at -55 C while the fast corner is at -40 C.

## Release notes, 1.3

Release 1.3 hands over the views of `make handoff` from run R12 (GDS,
netlists, SPEF, Liberty, SDC, LEF, long-life set-up, summaries and a
manifest; see `doc/integration.rst`), built from a clean checkout. It is not
signed off. Its layout is that of release 1.2 (run R10 on ECO run E11) byte
for byte, so every figure of 1.2 stands. Against 1.2, the manifest traces
each flow stage and the ECO to their commits, and the trunk report in the
hand-off carries the spacing item, which measures every other net's shape
and the SRAMs' pins and obstructions against the double-width trunk wire
and finds none within 0.42 um. Open at the release, each with its figure
in R12:

- Clock trunk wire below Metal4: 3,905.6 um on 624 nets, from the flow's
  detailed router (three attempts recorded in `runs/`).
- Latency bound: not guaranteed for every stream at 4.0 words a cycle
  (worst 188 cycles in the bench after `hit_ready` was low; three attempts
  recorded in `runs/`).

Release 1.2 (run R10, commit ad1c3de) handed over the same layout, made by
the ECO stage on R8's routed database in a clone that held R8's flow
results. Against release 1.1 it added the ECO stage: 77 cells added and 60
resized in three passes, which take setup from -0.439 ns to +0.039 ns and
data slew from 249 pins to none. The ECO's router gets the clock wires as
fixed wiring at their drawn width and rule spacing and leaves every one of
the 2,774 as the flow drew it, so the clock tree is R8's (its insertion and
skew figures moved by 1 ps).

Release 1.1 (run R8, commit 6ed2a34) handed over the flow's routed database
with setup at -0.439 ns and 249 slew pins open, because the ECO of its day
broke clock wires (run E5). Runs E7 to E10 and R9 then kept the clock wires
but routed other nets too close to them, which R9's sign-off found as
Metal4 and Metal5 spacing violations, DRC misses and one short
(`runs/e8_eco_sizing.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, four-state reset check, scan shift simulation |
| `model/` | transaction-level reference model; Murphi models of the reorder buffer |
| `tests/cases/` | directed cases written by the reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the floorplan, power grid, scan, placement, clock tree and routing hooks |
| `scripts/` | long-life set-up generator, floorplan, clock, TopMetal2, antenna, reset and scan checks, power feed points, hand-off views |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, verification, integration notes |
| `runs/` | table and records of the flow runs |

## Tools

The project needs the `signoff` command (sign-off of the block; only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator,
Icarus Verilog, Python 3, KLayout with its Python module (the TopMetal2 and
antenna checks), the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and rumur for
`make model`.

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
ECO stage, the own checks `check-clock`, `check-topmetal2`, `check-antenna`,
`xcheck` and `scan-shift-final` with their self-tests on the ECO's layout, every check of
`signoff run` with `--record` on it, then the hand-off views and the
self-test of their abstract check, `handoff-lef-selftest`; it fails where one
of them fails), `make mutants` (coverage and mutants), `make model`
(the Murphi models, outside CI, about nine minutes), `make xcheck-selftest` and
`make scan-shift-selftest`.

`make handoff` writes into `build/handoff/VARIANT/` the GDS, three netlists
(for simulation without fill and diodes, for timing with diodes, and with
supply pins for LVS), SPEF for the slow, typical and fast corners, Liberty
models of the block per mode for the slow corner aged and unaged, typical and
fast (each written in an OpenROAD session with that corner alone loaded, since
with several loaded the fast model takes the slow clock-to-output; in release
1.3 the first clock-to-output table of the `func` models, the rise of
`clu0_ready`, spans 1.06 to 1.59 ns in the fast model and 2.46 to 3.77 ns in
the slow one), SDC per mode, the LEF
abstract with the keep-out left open (checked by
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

`make eco` is the ECO stage on the routed database, written into the variant
`base_eco`. It runs up to four passes within one session and stops after the
first whose routed result is clean. The first moves every SRAM read capture
register that stands more than 20 um from its SRAM pin in front of the pin,
with its antenna diodes and the tie cell of its reset, repairs drive, setup
and hold, buffers output ports, legalizes only the cells that it added or
changed, and routes again the changed nets and the nets whose wire lies over a
changed cell, then repairs antennas. It times the nets that it changes on
placement estimates. The later passes work on an extraction of the routed
block, so they see those nets as routed, and only resize cells and buffer slew
drivers that have no stronger size, aiming 0.03 ns under the slew limit and 3%
under each pin's capacitance limit. The wire of every clock net with the trunk
rule is copied before the first pass. While the router runs, the rules are off
and each trunk wire is given to it as fixed wiring, with patches that show it
at its drawn width and the rule's spacing, since the router reads wires back
at the default width (`runs/e11_fixed_clock_wires.rst`); the copies are put
back after it. Leaf clock nets are routed like signal nets where a changed
cell lies under them (`runs/r14_eco_on_clock_first.rst`) or a moved read
register hangs on them. The stage fails while its own report lists violations,
and `make signoff` signs off its variant (`SIGNOFF_VARIANT=base` signs off the
flow's routed database instead, as in run R8).
