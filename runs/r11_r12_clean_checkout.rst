R11 and R12: sign-off of the eight-thread ECO layout, and a clean checkout
==========================================================================

Release 1.2 (run R10) ran the sign-off command on E11's layout, which the
ECO stage built at seven threads in a clone that held R8's flow results. A
clean ``make signoff`` builds the flow itself and runs the ECO at eight
threads, as run E13 did. R11 runs the sign-off command on E13's layout. R12
is ``make signoff`` started in a fresh clone with an empty home folder, and
its hand-off views are release 1.3.

Trunk spacing
-------------

The long-life rule asks for double spacing beside the trunks as well as
double width, and no check measured it. Sign-off's routing check holds nets
with a non-default rule to the kit's spacing only. Commit 9cf4c77 adds a
spacing item to the trunk report of ``make check-clock``. Every shape of
another net on Metal4 and Metal5 (routed and special wiring, wire and the
metal of vias) is measured against each double-width trunk segment, and one
closer than 0.42 um fails the item. That commit read no cell pins or
obstructions (commit d6981ad, under R12 below, does). A fourth self-test
fault lays a Metal4 wire 0.3 um from the longest wide Metal4 segment of a
``core_clk`` trunk net:

::

    PASS trunk spacing: 0 shapes of other nets closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 0 trunk nets
    check-clock-selftest: trunk_spacing caught by trunk spacing: 0.300 um clock_root_north_net

R8's routed database and E13's layout both pass, with the shapes of 8,406
and 8,424 nets read. A first version compared the router's net names with
the timer's, so each trunk's own vias counted as neighbours at 0 um (8,015
shapes), which the self-test fault alone would not have shown.

R11
---

R11 is ``signoff run`` on E13's layout in E13's clone, at commit 135b7e8,
with the own checks at 9cf4c77. Its verdict:

::

    PASS  electrical   19 of 19 items passed, 238 s
    PASS  slack        36 of 36 items passed, 244 s
    PASS  routing      6 of 6 items passed, 690 s
    PASS  lvs          11 of 11 items passed, 1272 s
    PASS  drc          3 of 3 items passed, 9405 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN colyton_cpe (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

=======================================  ==================  ==================
Figure                                   R10 (E11's layout)  R11 (E13's layout)
=======================================  ==================  ==================
setup slack, slow, aged (ns)             +0.039              +0.031
hold slack, fast (ns)                    +0.105              +0.105
worst data slew, slow (ns)               0.998               0.998
routing, DRC, LVS                        pass                pass
IR drop, VDD / VSS                       0.12% / 0.10%       0.12% / 0.10%
power on the workload, typical (mW)      35.4                35.4
clock insertion / skew, slow (ns)        2.441 / 0.518       2.441 / 0.518
trunk wire off Metal4 and Metal5         3,905.6 um          3,905.6 um
trunk spacing under 0.42 um              not measured        none
verdict                                  OPEN (goals)        OPEN (goals)
=======================================  ==================  ==================

Setup matches E13's own extraction (+0.031152 ns against +0.031). The worst
setup path is ``u_prefetch2/words_at_least[0]`` to
``u_merger/hit_data[125]``. The run had no ``--record``, so its record
group compared the figures with R10's in ``signoff.csv`` and found every one
within the command's tolerance.

R12
---

R12 is ``make signoff`` in a fresh clone of commit 135b7e8 with an empty
home folder, started at 02:27. During detailed routing the clone was moved
on to commit 9cf4c77, which changes only the clock check and its self-test,
and no input of a flow stage or of the ECO. Every flow stage came out
byte-identical to R8's: ``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, the route guides, ``5_route.odb``,
``6_1_fill.odb``, ``6_final.odb``, its DEF and netlist. The final SPEF
differs only in its date line. The flow took 2.5 hours to GDS and its
picture, detailed routing 1 h 40 min of it.

The ECO ran at eight threads in 76.1 minutes and gave E11's layout byte for
byte (``6_1_fill.odb``, ``6_final.odb`` and the DEF), with E11's report:

::

    setup WNS, slow (ns)                   -0.439        0.039
    slew over the limit, data                 249            0
    cells added 77, resized 60, removed 0
    pass 3: 4 cells added or changed, 16 nets routed again, estimated setup 0.039 ns, hold 0.074 ns
    run time 76.1 min on 8 threads

E11 ran at seven threads, so the thread count did not set E13 apart. E13
had the same inputs as R12 but for the SPEF's date line and a comment in
the ECO script, and took the same cells and sizes. Its routing of the
second pass began at 2,309 violations against R12's 2,308, and its wiring
differs from there on, so the database entering that routing differed. The
cause was not traced. Both runs found 7 and 13 clock wires changed before
the second and third routings (put back from the kept copies each time), as
E11 did. The ECO is therefore not exactly repeatable, although two of three
runs agreed. Since R12's layout is E11's, R10 judged the same layout as
a clean checkout builds.

The own checks ran next on the ECO's layout. ``check-clock`` gave R10's
figures (insertion 2.441 ns and skew 0.518 ns at slow, 1.078 and 0.232 ns at
fast, no tree pin over 0.4 ns) and failed on the trunk layers only:

::

    FAIL trunk layers: 3905.6 um of trunk wire off Metal4/Metal5 beyond pin access on 624 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets
    PASS trunk spacing: 0 shapes of other nets closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 0 trunk nets

Its self-test caught all four faults. ``check-topmetal2``, ``xcheck``,
``scan-shift-final`` and their self-tests passed. The first sign-off run
began at 06:36, 4 h 9 min after the start, and was stopped with the session
at about 07:20, with DRC still running.

The sign-off run was started again at 07:34 in the same clone, moved on to
commit cc93e88 (documents only since 9cf4c77). It was started by ``make -n
signoff``, which was meant to list what make would redo. Because the
recipe's one shell command calls ``$(MAKE)``, make ran it: the sub-makes of
the ECO, the own checks and the hand-off only printed their commands, while
the ``signoff run ... --record`` line between them ran in full. No flow or
ECO file changed. Its console output was lost, so its verdict is read from
its ``report.json``:

::

    verdict OPEN: 27 groups pass; goals open; lock, frozen, rebuilt, levels, faults, record not applicable
    goals  bench_max_marker_to_hit_cycles  fail  188 (at most 14)   [pending]
    slack  setup/func/slow_1p08V_125C      pass  0.038634 ns, u_bank1/u_sram/B_DOUT[14] to u_bank1/read_capture[14]$_DFF_P_/D
    slack  hold/func/fast_1p32V_m40C       pass  0.10504 ns
    electrical slew/func/slow_1p08V_125C   pass  0 pins over; worst u_merger/wire18496/A 0.9977 ns (at most 1)
    routing rules                          pass  0 violations
    drc    deck                            pass  ran 862 KLayout rules (8,452 s)
    lvs    top/colyton_cpe                 pass  compared 398471 instances, 62864 nets and 606 ports
    ir     drop/VDD, drop/VSS              pass  0.12442 %, 0.10075 %
    record                                 n/a   18 figures were written to runs/signoff.csv, not compared

That is R10's verdict with R10's figures. The ``--record`` run wrote
``runs/signoff.csv`` byte for byte as R10 had written it, so the committed
file stands for both runs.

Commit d6981ad then extended the trunk report's spacing item to the cells'
pins and obstructions on Metal4 and Metal5, which in this block are the
SRAM abstracts (their Metal4 obstruction covers the whole macro). The clone
was moved on to it and ``check-clock``, its self-test, ``handoff`` and
``handoff-lef-selftest`` were run there by hand at 10:00 on the ECO's
layout:

::

    trunk spacing: the shapes of 8428 nets and the pins and obstructions of 8 cells on Metal4/Metal5 read against the wide trunk wire
    PASS trunk spacing: 0 shapes of other nets or cells closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 0 trunk nets
    check-clock-selftest: trunk_macro caught by trunk spacing: 0.300 um clock_root_north_net

The new fault moves the first SRAM by name so that its outline lies 0.3 um
from the longest wide Metal4 segment of a ``core_clk`` trunk net. R8's flow
database and E13's layout also pass the extended item (8,406 and 8,424 nets
and 8 cells read). The hand-off (32 files) and the
abstract's self-test passed. Its manifest gave every flow stage as "not
recorded", because an ECO variant keeps only the ECO's sum. Commit 324712f
reads the flow's stages from the source variant's stamps and adds the ECO's
sum. Run by hand on R12's hand-off, the manifest then read:

::

    inputs of each stage as in: synth 1ffef97 to d6981ad; floorplan 1ffef97 to d6981ad; global-place 1ffef97 to d6981ad; place 1ffef97 to d6981ad; cts d2bed1f to d6981ad; route 1ffef97 to d6981ad; final 1ffef97 to d6981ad; eco 5f3ca73 to d6981ad

A second ``make handoff`` at 324712f (14:13 to 14:25) wrote the release's
views with that manifest (stages traced to ranges ending at 324712f, the
GDS to the ECO's range 5f3ca73 to 324712f), and the abstract's self-test
passed again.

What failed or went unchecked
-----------------------------

R12 is every step of ``make signoff`` on one clean clone, but not one
uninterrupted run of it: the flow, the ECO and the own checks came from the
first invocation, the sign-off run from the second (started by ``make -n``
as told above), and the extended clock check and the hand-off were run by
hand. No input of a flow stage or of the ECO changed between them. The own
clock check failed on the trunk layers in R11 and R12 alike (3,905.6 um on
624 nets, an open item), so ``make signoff`` cannot end without a failure
while that item stands. The latency bound fails the goals group, an open
item. R11's hand-off views were written in E13's clone, whose flow results
are copies, so its manifest records no stage inputs for the flow. The
spacing item measures the wide parts of the trunk nets only, not their pin
access, and it measures an SRAM from its abstract's outline, not from its
drawn metal.
