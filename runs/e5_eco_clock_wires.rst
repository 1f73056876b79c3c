E5: clock wires broken by the ECO's router
==========================================

R8's ECO stage (the two passes, commit 6ed2a34, eight threads, 75 minutes)
ended with setup -0.408 ns at 26 endpoints and 25 slew pins by its own
extraction, from -0.439 ns and 249. Its first pass had estimated +0.023 ns
and read -0.489 ns at 41 endpoints once routed. The own checks that
``make signoff`` runs next then failed on the ECO's layout::

    FAIL parasitics: ... 123 routed clock nets without wire capacitance, first core_clk
    FAIL sinks: 7209 sinks, ... 1 other pins on clock nets
    FAIL trunk layers: 8565.6 um of trunk wire off Metal4/Metal5 beyond pin access on 674 nets

The same checks on R8's flow database pass for parasitics and sinks and
give 3,905.6 um of trunk wire on 624 nets. The ECO holds every clock net
through its repairs and routes none of them again, yet 196 clock nets had
different wires afterwards. On ``core_clk`` the Metal4 run of 259 um from
the port up to the root buffers was gone: the wire's first path starts at
the port and ends in the same point. The extraction then gives the tree's
root nets no wire, so the ECO's own timing read the clock arrival at the
merger 0.3 ns early (``clock_branch_south_east`` 0.107 ns against 0.226 ns
before), and its setup figures rest on that.

Cause
-----

Run D1 read R8's routed flow database, which the flow's router had left with
0 violations, ran the ECO's incremental global route with nothing changed,
and then the ECO's detailed route (five threads, first iteration only)::

    [INFO DRT-0199]   Number of violations = 456.
    Viol/Layer      Metal4 Metal5
    Metal Spacing       89    367

Each of the 456 violations lies within one clock net, and they fall on 196
clock nets, as many as the ECO changed. With the non-default rule taken off
every net before the same route, three were left (Metal4, each within one
clock net). The router reads the double-width wires back against the rule's
double spacing, finds the nets' own segments too close, rips the nets up
and writes them back with segments missing. E4's 124 broken clock nets,
which E4 had put down to the extraction's rewrite of E3's wires, were
most likely of the same kind, since E3's router had changed them.

Fix and runs E5 to E7
---------------------

The ECO's route takes the rule off every net for the router and puts it
back after; the wires keep their width, which their path rules carry. E5
was the ECO with that change on R8's database (eight threads, 59 minutes).
It changed six clock nets: the three with the rule-free violations, one leaf
net with fewer vias, and the two clock port nets, ``core_clk`` (272.6 to
13.9 um, the same Metal4 run lost) and ``ring_clk`` (324.7 to 300.4 um).
No data port net changed. D1's steps before the router (fill removal,
incremental global route, legalization, the rules taken off) left both port
nets as they were, so the router rewrote them.

E6 kept copies of the clock port nets' wires, detached from any net, and put
them back after each route. Its extractions no longer warned that
``core_clk`` starts at no pin, but the three clock nets that the router had
rerouted for their rule-free violations came back changed. One of them,
``clknet_0_u_config/g_lane[3].u_implied/counter_clk``, lost the Metal4 run
between its driver's Metal3 stub and its Metal5 trunk, and the other two
came back 50 and 116 um shorter (not inspected further). E7 keeps the wire
of every clock net in the same way, since the ECO changes no clock net. Left
unchecked by both: whether the router put other nets' wires where a kept
clock wire now lies again. Only sign-off's DRC and LVS of an ECO layout can
show that, and none has run on E6 or E7.

=============================  ===========  ===========  ===========  ===========
ECO on R8's database           R8's ECO     E5           E6           E7
=============================  ===========  ===========  ===========  ===========
pass 1 estimated setup         +0.023 ns    +0.023 ns    +0.023 ns    +0.023 ns
pass 1 routed setup            -0.489 ns    -0.248 ns    -0.248 ns    -0.254 ns
pass 1 routed hold             +0.001 ns    +0.067 ns    +0.072 ns    +0.075 ns
after, setup WNS (endpoints)   -0.408 (26)  -0.237 (14)  -0.247 (23)  -0.248 (23)
after, setup TNS               -2.186 ns    -1.695 ns    -2.315 ns    -2.386 ns
after, hold WNS                +0.052 ns    +0.067 ns    +0.072 ns    +0.075 ns
after, data slew pins          25           23           23           23
clock nets changed (length,    196          6            4            1
vias)
run time, eight threads        75 min       59 min       39 min       39 min
=============================  ===========  ===========  ===========  ===========

The figures after each ECO are its own extraction, scaled as in the
hand-off. E5's still rest on the broken ``core_clk``. Of E7's 23 failing
endpoints its report lists 20: the merger's beat registers, two count
registers of reader 1 and a front clock gate enable of reader 2.

``make check-clock VARIANT=base_eco`` on E7's layout::

    PASS parasitics: ... 0 routed clock nets without wire capacitance
    PASS sinks: 7209 sinks, ... 0 other pins on clock nets
    PASS insertion core_clk slow: 2.444 ns (limit 2.7)
    PASS skew core_clk slow: 0.521 ns (limit 0.6)
    FAIL trunk layers: 3905.6 um of trunk wire off Metal4/Metal5 beyond pin access on 624 nets
    FAIL trunk width: 20.2 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 1 nets

Insertion and skew pass at both corners, and slew in both modes. The trunk
layers are R8's to the tenth of a micron. The narrow wire is one clock net,
``clock_pad_net_14320448``, which the router moved by 0.48 um and wrote
back at the default width, and which the ECO did not put back. Its wire
length and via count are R8's, so the comparison of clock nets above, which
rests on those two figures, missed it, and it may have missed others. Why
its copy was not put back was not found. The ECO's clock fix is therefore
not complete: a full comparison of every clock wire with the source's, and
sign-off's DRC and LVS of an ECO layout, are still to come.


