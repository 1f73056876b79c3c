CT8: trunk pin windows of different nets kept apart
===================================================

Run CT7c routed the clock trunks first, with Metal2 and Metal3 closed except
for a window of 1.0 um round each trunk pin, and left 455.0 um of trunk wire
below Metal4 beyond pin access on 194 nets. All of it ran through the
windows of other trunk nets, since an obstruction is the same for every net
and the windows of close pins merge. CT8 is the fifth attempt on the trunk
layers: the windows of different nets are kept apart, so a net can only
reach Metal2 and Metal3 round its own pins.

Method
------

``flow/route_clock_first.tcl`` now looks at every pair of pin windows that
belong to different trunk nets and lie closer than 0.1 um. It cuts both
windows halfway between the two pins, along the axis where the pins stand
further apart, and leaves a strip of obstruction 0.1 um wide between them. A
cut never reaches into a pin, so a pair whose pins overlap or touch keeps a
shared window. On R12's global route database:

::

    route_clock_first: 1498 window pairs of different trunk nets kept apart, 8 left touching
    route_clock_first: 3661 pin windows, 8151 obstructions on each of Metal2 and Metal3

(CT7: 7,083 obstructions.) A survey of the 949 pin pairs of different nets
whose 1.0 um windows overlap found 8 less than 0.25 um apart, 382 at 0.5 to
0.75 um and 520 at 1.0 to 1.5 um. The first trial of the script printed 13
pairs left touching, since it counted a pair once for each bin of 10 um
that held both. The script now judges each pair once; its windows were
written out and compared with the first form's, and are the same.

CT8a: trunk routing
-------------------

The trunk routing ran at six threads by hand on R12's global route
database, in a build area of its own (22 minutes). It started at more
violations than CT7b and stood at 38 (21 Metal2 shorts, 9 Metal3 shorts and
6 Metal3 spacing) from the fifth iteration to the eighth, then fell to none
at the 24th:

::

    [INFO DRT-0199]   Number of violations = 2204.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    route_clock_first: trunk wire Metal2 141.5 um, Metal3 727.2 um, Metal4 55384.7 um, Metal5 87192.1 um

==============================  ==============  ==============
Trunk routing on R12's          CT7b (shared    CT8a (windows
global route                    windows)        kept apart)
==============================  ==============  ==============
violations, first iteration     2,063           2,204
iterations to no violation      6               24
trunk wire, Metal2              725.8 um        141.5 um
trunk wire, Metal3              1,397.0 um      727.2 um
trunk wire, Metal4              54,702.1 um     55,384.7 um
trunk wire, Metal5              86,466.8 um     87,192.1 um
==============================  ==============  ==============

The clock check (``scripts/check_clock.tcl``, ``func`` mode) on the trunk
database, with the leaf nets not yet routed, read 42.6 um off Metal4 and
Metal5 beyond pin access on 16 nets, 826.2 um within pin access, and no
trunk wire narrower than the rule.

CT8b: the flow's detailed routing
---------------------------------

ORFS's detailed routing, fill and route report (``do-5_2_route`` to
``do-5_route.sdc``) then ran on CT8a's database at six threads, with the
trunks held by ``flow/route_clock_hold.tcl`` at a widening of 0.19 um, and
the finish stage and the clock check after it:

::

    route_clock_restore: 1062 trunk wires and rules put back; rewritten by the router 0, pins changed 0, different after 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The detailed routing step took 5,346 s at six threads. On ``6_final.odb``:

::

    PASS insertion core_clk slow: 2.443 ns (limit 2.7), latest u_lane0/u_back/bank_data[5]$_SDFF_PP0_/CLK
    PASS skew core_clk slow: 0.518 ns (limit 0.6), latest u_lane0/u_back/bank_data[5]$_SDFF_PP0_/CLK 2.443 ns, earliest u_table1/u_sram/A_CLK 1.925 ns
    PASS skew core_clk fast: 0.228 ns (limit 0.6), latest u_bank3/read_data[31]$_DFF_P_/CLK 1.078 ns, earliest u_table1/u_sram/A_CLK 0.849 ns
    PASS slew func slow: 13511 pins, 0 over 0.4 ns, worst 0.296 ns at clkbuf_0_u_prefetch3/g_entry[3].entry_clk/A
    FAIL trunk layers: 42.6 um of trunk wire off Metal4/Metal5 beyond pin access on 16 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets
    FAIL trunk spacing: 7 shapes of other nets or cells closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 7 trunk nets

``shift`` mode passed every item (slew worst 0.296 ns slow, 0.160 ns fast).
The trunk wire below Metal4 beyond pin access falls from 455.0 um on 194
nets (CT7c) to 42.6 um on 16, the longest piece 5.3 um, and insertion and
skew are within 2 ps and 5 ps of CT7c's.

The residual pieces are short Metal3 runs of a trunk net inside the window
of another net's large pin, reached by vias from Metal4. For example,
``clknet_2_2_0_u_prefetch2/g_entry[5].entry_clk`` runs 6.0 um on Metal3 at
(1602.62, 1164.56) to (1608.58, 1164.76), inside the one window of
(1601.915, 1164.290) to (1610.925, 1168.410), which is not its own. Such
windows belong to the outputs of ``sg13g2_buf_16`` clock buffers, whose pins
are 7.4 by 2.5 um; a window can only be shut to other nets where it does not
overlap their own.

Trunk spacing
-------------

The spacing item failed on seven shapes at 0.415 um, as it did on eight in
CT7c with a widening of 0.18 um. A probe of three of them found each to be
the Metal5 pad of a signal net's Via4 facing the end of a wide trunk segment,
for example ``access_write_data[25]`` at (1160.495, 272.855) beside
``clknet_0_u_lane0/u_back/s6_clock``, whose segment ends at x = 1160.080.
Beside a line end, or beside a short run, the kit asks only 0.21 um, so the
router may come to 0.21 um of a patch, and the via then sits on the next
track, 0.415 um from the trunk, with a widening of 0.18 or of 0.19 um
alike.

CT8d: widening of 0.21 um
-------------------------

CT8d is CT8b with the hold's widening raised to 0.21 um, the rule's 0.42 um
less the kit's least spacing, on the same trunk database and at the same six
threads. The detailed routing step took 4,808 s and ended with no violation,
after two antenna repair rounds that left none, and the restore step found
no trunk wire rewritten. The clock check on ``6_final.odb``:

::

    PASS skew core_clk slow: 0.518 ns (limit 0.6), latest u_lane0/u_back/bank_data[5]$_SDFF_PP0_/CLK 2.443 ns, earliest u_table1/u_sram/A_CLK 1.925 ns
    PASS slew func slow: 13511 pins, 0 over 0.4 ns, worst 0.296 ns at clkbuf_0_u_prefetch3/g_entry[3].entry_clk/A
    FAIL trunk layers: 42.6 um of trunk wire off Metal4/Metal5 beyond pin access on 16 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets
    PASS trunk spacing: 0 shapes of other nets or cells closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 0 trunk nets

Every other item passed in both modes, with CT8b's figures. Sign-off's
routing check alone (``signoff run --only routing -D variant=base``, in an
output folder of its own) passed all six items on CT8d's database. The hold hook
widens by 0.21 um since this run. The ECO still widens by 0.18 um, and no
ECO has run on a CT8 database.

What was not run or not checked
-------------------------------

- The trunk routing and the detailed routing ran by hand at six threads in a
  build area of their own, on R12's global route database; the flow runs
  them at eight threads through ``make``, which may give other wires. Run
  R13 ran the route stage through ``make`` with CT7's windows, not CT8's.
- No ECO, full sign-off run, DRC, LVS or hand-off ran on CT8's databases,
  and setup and hold of their routing were not measured.
- The residual 42.6 um would need windows that are shut to other nets
  inside a large pin's own window, which an obstruction cannot do.
