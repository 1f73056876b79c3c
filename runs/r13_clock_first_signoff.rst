R13: make signoff with the trunks routed first
==============================================

R13 took commit 6b67fa3, whose route stage routes the clock trunks first
(run CT7), through ``make signoff``. It did not start from a clean checkout,
since a clean run takes longer than a session allows. It ran in a copy of
R12's clone, whose flow results through the clock tree came from R12's clean
build of commit 135b7e8. The input sums of the synthesis, floorplan,
placement and tree stages were deleted, so that ``make`` adopted those
results as built from the present inputs. Their inputs differ from R12's
only in the lines of ``flow/config.mk`` that add the route stage's hooks.
The route, final and ECO stages, the own checks and the sign-off command ran
anew.

Flow
----

The route stage ran through ``make`` for the first time: global route
(19.5 minutes), the trunk routing of ``flow/route_clock_first.tcl`` (12
minutes at eight threads) and ORFS's detailed routing with the hold and
restore hooks (4,538 s):

::

    route_clock_first: trunk wire Metal2 725.8 um, Metal3 1397.0 um, Metal4 54702.1 um, Metal5 86466.8 um
    route_clock_restore: 1062 trunk wires and rules put back; rewritten by the router 0, pins changed 0, different after 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The trunk wire lengths equal CT7b's at four threads. The flow reached GDS 1
hour 55 minutes after the start. A sign-off routing check of the flow's
database (``signoff run --only routing -D variant=base``, its own output
folder) passed all six items.

ECO
---

The ECO ran for 95.0 minutes at eight threads:

::

    setup WNS, slow (ns)                   -0.406        0.003
    slew over the limit, data                 255            8
    cells added 84, resized 60, removed 0
    clock net wires kept 2774, left to the router for a new pin 0, changed before routing 27, rewritten by the router 0, different after routing 0, different as written 0
    detailed router violations 0, antenna repair rounds 2, antenna nets 0

Eight data pins in the merger stayed over the slew limit by less than 5 ps,
so ``make eco`` failed. R12's ECO started from -0.439 ns and 249 slew pins
and ended at +0.039 ns with none.

The short
---------

The ECO's routing reported no violation, but sign-off's routing check and
LVS both found a short on Metal2:

::

    fail shorts: 1 shorts: clknet_4_12__leaf_u_lane0/u_front/s2_clock to net17040 on Metal2 at 196.800 705.180 um
    fail shorts: 1 shorts: net17040 [u_lane0/u_front/s2_tag[11]$_DFF_P_/D (199.44, 712.53)] with clknet_4_12__leaf_u_lane0/u_front/s2_clock [u_lane0/u_front/s2_tag[12]$_DFF_P_/CLK (192.72, 750.33)]

In the flow's database ``net17040`` stays on Metal3 there and reaches
Metal1 at x = 197.175 to 197.385 um, clear of the clock net's vertical
Metal2 wire (x = 196.7 to 196.9 um, 35.5 um long). The ECO routed it again
with a Via1 at x = 196.655 to 196.945 um and a Metal2 piece from 196.22 to
196.90 um, both on top of that clock wire. The clock net is a leaf net
without the trunk rule, which the ECO holds as FIXED wiring with its first
segment as a patch. It was not among the 27 clock wires that changed before
a routing. Why the router did not see the clock wire there was not found.

Own checks and sign-off
-----------------------

The own checks and the sign-off command ran side by side after the ECO,
where ``make signoff`` runs them one after the other, to end within the
session. ``check-clock`` on the ECO's layout:

::

    PASS insertion core_clk slow: 2.436 ns (limit 2.7), latest u_lane0/u_back/bank_data[5]$_SDFF_PP0_/CLK
    PASS skew core_clk slow: 0.518 ns (limit 0.6), latest u_lane0/u_back/bank_data[5]$_SDFF_PP0_/CLK 2.436 ns, earliest u_table1/u_sram/A_CLK 1.918 ns
    PASS skew core_clk fast: 0.236 ns (limit 0.6), latest u_bank3/read_data[31]$_DFF_P_/CLK 1.078 ns, earliest u_table1/u_sram/A_CLK 0.842 ns
    PASS slew func slow: 13511 pins, 0 over 0.4 ns, worst 0.299 ns at clkbuf_0_u_prefetch3/g_entry[1].entry_clk/A
    FAIL trunk layers: 455.0 um of trunk wire off Metal4/Metal5 beyond pin access on 194 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets
    FAIL trunk spacing: 8 shapes of other nets or cells closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 8 trunk nets

The trunk wire below Metal4 is CT7c's 455.0 um on 194 nets (R12: 3,905.6 um
on 624). The spacing misses come with the hold's widening of 0.19 um and the
ECO's 0.18 um (run CT8 found their cause). The clock check's self-test,
``check-topmetal2``, ``xcheck``, ``scan-shift-final`` and their self-tests
passed.

Sign-off's groups that had ended when the run was stopped:

::

    FAIL  electrical   17 of 19 items passed, 232 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst u_merger/place13782/A 1.002 ns (at most 1), u_merger/_08675_/B1 1.002 ns (at most 1)
    PASS  slack        36 of 36 items passed, 236 s
    FAIL  routing      4 of 6 items passed, 925 s
    PASS  ir           2 of 2 items passed, 936 s
    FAIL  lvs          10 of 11 items passed, 1392 s

with setup slack +0.003 ns in ``func`` at slow, aged, and hold slack
+0.105 ns at fast and +0.283 ns at slow, read from its reports. Every other
group that had ended passed, among them bench, gatesim, coverage, mutants,
equivalence, crossings, antenna, power and the grid.

=======================================  ==================  ==================
Figure                                   R12                 R13
=======================================  ==================  ==================
detailed routing, flow (s)               5,995               4,538 and 720 for
                                                             the trunks
ECO setup before / after (ns)            -0.439 / +0.039     -0.406 / +0.003
data slew pins after the ECO             0                   8 (1.002 ns)
hold slack, fast (ns)                    +0.105              +0.105
trunk wire off Metal4 and Metal5         3,905.6 um          455.0 um
trunk spacing under 0.42 um              none                8 shapes
routing and LVS                          pass                one Metal2 short
=======================================  ==================  ==================

R13 is not a release. Release 1.3 (R12) stays the hand-off.

What was not run or not checked
-------------------------------

- The flow stages up to the clock tree were adopted from R12's clean build,
  not run again.
- The sign-off run was stopped at the end of the session, after 1 h 29 min
  in its DRC deck (R12's took 8,452 s), so it gave no verdict and wrote no
  figures to ``signoff.csv``. The hand-off views were not built.
- R13 ran CT7's trunk windows and widening, not CT8's, which came after it.
- The cause of the short is not known, so the ECO may lay it again.
