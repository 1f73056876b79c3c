R11 and R12: sign-off of the eight-thread ECO layout, and a clean checkout
==========================================================================

Release 1.2 (run R10) signed off E11's layout, which the ECO stage built at
seven threads in a clone that held R8's flow results. A clean ``make
signoff`` builds the flow itself and runs the ECO at eight threads, as run
E13 did. R11 signs off E13's layout with the sign-off command. R12 is
``make signoff`` started in a fresh clone with an empty home folder.

Trunk spacing
-------------

The long-life rule asks for double spacing beside the trunks as well as
double width, and no check measured it. Sign-off's routing check holds nets
with a non-default rule to the kit's spacing only. Commit 9cf4c77 adds a
spacing item to the trunk report of ``make check-clock``. Every shape of
another net on Metal4 and Metal5 (routed and special wiring, wire and the
metal of vias) is measured against each double-width trunk segment, and one
closer than 0.42 um fails the item. Cell pins and obstructions are not read.
A fourth self-test fault lays a Metal4 wire 0.3 um from the longest wide
Metal4 segment of a ``core_clk`` trunk net:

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
runs agreed. Since R12's layout is E11's, R10 signed off the same layout as
a clean checkout builds.

The own checks ran next on the ECO's layout. ``check-clock`` gave R10's
figures (insertion 2.441 ns and skew 0.518 ns at slow, 1.078 and 0.232 ns at
fast, no tree pin over 0.4 ns) and failed on the trunk layers only:

::

    FAIL trunk layers: 3905.6 um of trunk wire off Metal4/Metal5 beyond pin access on 624 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets
    PASS trunk spacing: 0 shapes of other nets closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 0 trunk nets

Its self-test caught all four faults. ``check-topmetal2``, ``xcheck``,
``scan-shift-final`` and their self-tests passed. The sign-off run began at
06:36, 4 h 9 min after the start. At 07:09 its log showed 26 groups passed
(among them slack, electrical, clocks, routing, IR drop and LVS), three not
applicable and none failed, with DRC still running and goals not yet
judged. The log gives only each group's verdict until the run ends, so no
R12 figure is quoted here.

What failed or went unchecked
-----------------------------

R12's sign-off run started after its own checks and takes about three
hours, most of it DRC (9,405 s in R11). It had not finished when this
record was written, so no clean ``make signoff`` has given a verdict yet.
The own clock check failed on the trunk layers in R11 and R12 alike
(3,905.6 um on 624 nets, an open item), so ``make signoff`` cannot end
without a failure while that item stands. R11's hand-off views were written
in E13's clone, whose flow results are copies, so its manifest records no
stage inputs for the flow. The spacing item reads no cell pin or
obstruction, and it measures the wide parts of the trunk nets only, not
their pin access.
