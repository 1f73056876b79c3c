E8 to E10: clock wires kept from the start, and a last pass that only resizes
==============================================================================

The ECO runs are the ECO stage on R8's routed flow database, at eight threads,
in a clone with R8's flow results. Their figures after the ECO are the ECO's
own extraction, scaled as in the hand-off.

E7's three clock nets
---------------------

Run E7 (``e5_eco_clock_wires.rst``) left one clock net narrow, and its
comparison of clock nets by wire length and via count had missed it. A
script decoded the whole wire of each of the 2,774 clock nets (every path,
point, via and rule) in R8's database and in E7's, and compared the two.
Three nets differed, all within about 45 by 35 um at (1,255-1,299,
368-402) um:

- ``clock_pad_net_14320448``: its Metal4 run moved by 0.48 um and lost its
  path rules, the narrow wire of E7's trunk width check;
- ``clock_pad_net_14420449``: lost its path rules and two Metal2 jogs;
- ``clknet_3_2__leaf_u_prefetch0/g_front[0].column_clk``: Metal2 and Metal3
  stubs moved from x = 1,273.92 to 1,282.08 um.

E7's final database and the one that its ECO wrote are the same for every
clock net, so the change came inside the ECO.

Test T2 read R8's database, ran the ECO's incremental global route with
nothing changed and then the ECO's route with its copies. The router rewrote
the encoding of 1,024 of the 2,774 clock nets (three of them for its
rule-free violations, which it routed to 0), and after the copies were put
back all 2,774 matched the decoding taken before. Putting a copy back works;
E7 took its copies at each routing, so a wire that had already changed by
then was kept as changed.

The ECO now copies every clock net's wire once, before the first pass
(commit 6d3cf74), and each routing puts those copies back. Before each
routing it also compares every clock net with its decoding from the start,
after each it compares again, and the report fails on any clock net whose
written wire differs. In E8 the first routing found no clock net changed
before it ran and none different after. Before the second routing three
clock nets differed from the start:

- ``clknet_3_0__leaf_u_lane0/u_back/s6_clock``
- ``clknet_2_3_0_u_prefetch0/g_front[2].column_clk``
- ``clknet_3_6__leaf_u_prefetch0/g_front[2].column_clk``

Something between the first routing and the second changed them. Test T7
repeated T2 and then the second pass's steps without its edits, comparing
the geometry of every clock net (each box and via) with R8's after each
step: after the router, 689 clock nets had other geometry, so it rewrites
many of the clock nets that it reads, not only the three that it reroutes;
after the copies went back, none differed, and none after the incremental
global route's start, the removal of 200 signal nets' wires and the
incremental global route's end. After a second routing, with nothing
changed, five clock nets differed again, ``core_clk``, ``ring_clk`` and the
three that D2 (below) saw rerouted, although their copies had been put back:
the router, which keeps its design between routings of one session, wrote
its own earlier versions of them back. The change before E8's second
routing comes from the second pass's repairs or legalization, or from the
router's update of pin access that they set off; which one was not
isolated. All three were put back, as
was every clock net after the antenna round's routing, and the report reads
``clock net wires kept 2774, left to the router for a new pin 0, changed
before routing 3, different after routing 0, different as written 0``.

Estimates and routes
--------------------

E7's first pass estimated +0.023 ns and routed -0.254 ns; its second pass,
the same repair on the first pass's extraction, estimated -0.060 and routed
-0.248. The repair times each net that it changes on a Steiner estimate, and
the nets around the merger route longer than that.

Study X1 read E7's layout with its own extraction (``after`` parasitics)
and changed it in the timer only:

- ``u_merger/_07928_``, an ``sg13g2_inv_1`` on the worst path driving
  367 um of wire and five loads, sized to 2, 4 and 8 took that path
  (``hit_data[123]``) from -0.248 to +0.021, +0.163 and +0.259 ns, with
  the extracted wires kept;
- ``repair_timing -setup`` with buffering, cloning and buffer removal
  skipped (resizing and pin swaps) estimated +0.021 ns with 22 cells
  resized, the same with the routing source as with placement estimates;
- ``repair_design`` found 12 nets over the slew limit and inserted one
  buffer (23 slew pins to 21); most of the drivers are ``sg13g2_a22oi_1``
  cells of the readers on single-load nets of 300 to 650 um to the merger,
  which have no stronger size. One size up for the drivers that have one
  (one cell) and a ``sg13g2_buf_4`` at each other driver's pin (11 nets)
  gave no slew pin by estimate.

E8 (commit d1b7a80) made the second pass such a pass: drivers one size up
and buffers for slew, then the resizer's setup repair with resizing and pin
swaps only. Its first try, with the routing source for parasitics, stopped
when the resizer asked the router for pin access on a slew buffer still on
top of its driver (DRT-0073); placement estimates served. The second pass
began at -0.218 ns after the slew step (five drivers up, 11 buffers), and
the repair (one cell resized, seven pin swaps) estimated +0.023 ns. Routed:
-0.251 ns at ``hit_data[116]``, 5 endpoints, 4 slew pins.

Study X2 read E8's layout with E8's extraction and offered each cell on the
failing paths the next size up, one cell at a time in the timer, keeping a
size where the total negative slack improved while the worst slack and hold
at fast did not get worse. 59 cells were tried and 13 kept: setup -0.251 to
+0.035 ns, TNS 0, hold +0.075 ns unchanged, slew pins 4 unchanged. This loop
replaces the resizer's repair in the last pass of E9 (commit 65ee8cd). In
E9 it kept 12 of 71 cells, the second pass estimated -0.000 ns, and routed
it read -0.058 ns at 3 endpoints: the estimate now stands within 0.06 ns of
the route, against 0.27 ns in E8.

=============================  ===========  ===========  ===========
ECO on R8's database           E7           E8           E9
=============================  ===========  ===========  ===========
pass 1 estimated setup         +0.023 ns    +0.023 ns    +0.023 ns
pass 1 routed setup            -0.254 ns    -0.254 ns    -0.254 ns
pass 2 estimated setup         -0.060 ns    +0.023 ns    -0.000 ns
after, setup WNS (endpoints)   -0.248 (23)  -0.251 (5)   -0.058 (3)
after, setup TNS               -2.386 ns    -0.575 ns    -0.093 ns
after, hold WNS                +0.075 ns    +0.075 ns    +0.075 ns
after, data slew pins          23           4            4
cells added, resized           72, 52       74, 49       74, 59
clock nets as written that     3            0            0
differ from R8's
run time, eight threads        39 min       40 min       51 min
=============================  ===========  ===========  ===========

E8's 74 added cells include one antenna diode from the second pass's
antenna round, after which the router ran once more.

Clock check of E8
-----------------

``make check-clock VARIANT=base_eco`` on E8's layout, as ``make signoff``
ran it::

    PASS parasitics: ... 0 routed clock nets without wire capacitance
    PASS sinks: 7209 sinks, 0 not reached from a clock port, ...
    PASS insertion core_clk slow: 2.444 ns (limit 2.7)
    PASS skew core_clk slow: 0.521 ns (limit 0.6)
    PASS slew func slow: 13511 pins, 0 over 0.4 ns, worst 0.295 ns
    PASS trunk routed: 0 clock nets without a wire
    FAIL trunk layers: 3905.6 um of trunk wire off Metal4/Metal5 beyond pin access on 624 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets

The trunk layers are R8's, and no trunk wire is narrow.

R9: sign-off of E8's layout
---------------------------

R9 is ``make signoff`` in the clone of R8, checked out at commit d1b7a80, the
ECO script of E8. Its flow stages are R8's (their input sums match), and its
ECO stage is E8's, copied from the clone where E8 ran, whose inputs have the
same sums, so ``make`` ran neither again. Sign-off (``SIGNOFF_VARIANT`` =
``base_eco``)::

    OPEN  slack        35 of 36 items passed (hold +0.105 ns at fast, as in R8)
        fail setup/func/slow_1p08V_125C: -0.25095 ns (at least 0), u_prefetch0/g_words[0].rotation[1]$_DFF_PN0_/Q
             to u_merger/hit_data[116]$_DFF_P_/D; 5 of 14942 endpoints miss, by 0.5749 ns in all
    OPEN  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_merger/place15217/A 1.187 ns (at most 1)
    FAIL  routing      4 of 8 items passed
        fail rules/Metal_Spacing/Metal4: 135 ... bank_read_data[77] and clknet_0_u_bank3/clock_capture_net ...
        fail rules/Metal_Spacing/Metal5: 174 ... access_write_data[21] and clknet_1_1_0_u_ring/read_clk ...
        fail rules/Short/Metal3: 3 ... clknet_2_3_0_u_prefetch0/g_front[2].column_clk and u_prefetch0/_1299_ ...
        fail shorts: 2 shorts: clknet_2_3_0_u_prefetch0/g_front[2].column_clk to u_prefetch0/_1299_ on Metal3 ...
    FAIL  lvs          10 of 11 items passed
        fail shorts: 1 shorts: u_prefetch0/front[15] ... with u_prefetch0/_1299_ ... with clknet_2_3_0_u_prefetch0/g_front[2].column_clk
    FAIL  drc          3 of 7 items passed, 8805 s
        fail rule/M4.b: 119 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' ...
        fail rule/M4.e: 61 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider than 0.195 µm ...
        fail rule/M5.b: 112 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' ...
        fail rule/M5.e: 106 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than 0.195 µm ...
    SIGNOFF FAIL colyton_cpe (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, electrical, goals; ...

``make signoff`` ended with ``make signoff: failed: eco check-clock signoff``:
the ECO stage because setup and slew misses remain, the clock check on the
trunk layers alone (below), and sign-off as above; the other own checks,
the hand-off and the abstract self-test passed.

Setup and slew are the ECO's own figures to the picosecond, so its
extraction and scaling stand for sign-off's. Hold, antenna, clocks, power
and IR pass. The layout is not releasable. Each of the routing check's 312
violations pairs one clock net with one other net (81 other nets in all),
and the short is the clock net that had changed before the second routing,
put back over two nets that the router had laid where it had moved it. The
DRC deck finds Metal4 and Metal5 spacing misses too (398; none in R8), so
they are not an artefact of the routing check.

The router and the clock wires
------------------------------

The router's reader (``io::Parser::updateNetRouting`` in OpenROAD's
``drt``) takes a wire's path segments at the layer's default width and skips
their rule opcodes. It saw the trunks' 0.4 um Metal4 and Metal5 segments as
0.2 um ones and put the nets that it routed beside them at the default
spacing from that narrower wire, and it could move clock nets, whose kept
copies then came back over what it had laid. Putting the copies back made
the clock tree whole, but not the layout.

Test D2 read R8's database, ran the ECO's incremental global route with
nothing changed, left the rules on with the trunk rule's Metal4 and Metal5
spacing set to the layers' own (0.21 um), and routed: 3 violations in the
first iteration (D1, with the rule's spacing: 456), 0 at the end, and five
clock nets with other geometry. ``core_clk`` lost its 259 um Metal4 run from
the port, as in E5, ``ring_clk`` lost 25 um of Metal4, and three nets were
rerouted, one of them with 154 um on Metal3 where it had 10. Not used.

Test D5 turned every clock net into a special net for the router, drawn box
by box at its own width from its kept wire, and destroyed the wires of the
65 signal nets of R9's spacing violations. The router stopped at once on
each clock net's global route guides (DRT-0218, "Guide is not connected to
design"). E10 (commit b1595df) cleared those guides and ran the ECO with
this routing. Its first routing began at 6,091 violations (shorts and
spacing on Metal2 to Metal5) where R8's clean layout had none, and the
router's iterations took them to 3,194, 3,065, 142, 59, 43, 39 and 39
(Metal2 spacing), 25 minutes in. The run was stopped there, before its
report: the router met conflicts between the clock nets drawn as special
wiring and wires that sign-off had passed in R8, which were not looked at
further, and could not clear the last 39. The change is kept as
``e10_clock_special_wiring.patch`` (the difference of ``flow/eco.tcl``
between commits 65ee8cd and b1595df) and is not applied; ``flow/eco.tcl``
is E9's again.

Open
----

The ECO's repairs now close setup to -0.058 ns by its own extraction (E9),
and sign-off reads the ECO's figures to the picosecond (R9), but no ECO
layout routes clean beside the kept clock wires. The four slew pins that
E8 and E9 leave are two nets that the slew buffers of the second pass did
not meet, most likely because they were not over the limit when it began
(the list at that point was not kept); on E8's layout
the same step buffers both and leaves no slew pin by estimate (a check of
the slew step in the timer, after its procedures were merged). What remains untried: the
router in a session of its own for each routing, so that its memory of the
clock nets from the previous routing cannot reach the next (which may be
why three and eleven clock nets had changed before the second routing in E8
and E9; not shown); clock nets marked with the ``FIXED`` wire type, which the
router's reader takes as fixed, together with routing blockages at the
trunks' drawn width; and a flow whose own router closes the paths, so that
no ECO routing is needed.
