CT6: the clock tree's slow leaves, clock diodes and trunk layers
================================================================

CT6 rebuilds the clock tree and global route of run R2c from its placed
database (``do-4_1_cts``, ``do-5_1_grt``) with three changes to the clock
scripts. It was not taken through detailed routing, so the figures below are
the flow's own estimates, and the routed figures of R2c are given for
comparison.

Slow leaves
-----------

Sign-off read three register clock pins of R2c over 150 ps at the typical
corner, all on one leaf of the gated clock ``u_config/read_clk``::

    register  u_config/acknowledge_data[24]$_DFF_P_/CLK      0.180945
    register  u_config/acknowledge_data[16]$_SDFF_PN0_/CLK   0.160212
    register  u_config/acknowledge_data[21]$_SDFF_PN0_/CLK   0.157603

That leaf (``clknet_3_6_0_u_config/read_clk``) is driven by a
``sg13g2_buf_16`` at x = 1510 um and reaches four registers between
x = 582 um and 1254 um, about 960 um across, with 444 um of its wire on
Metal3 at the default width. The tool's H-tree stops once a branch holds
eight sinks, however far apart they are, and the 32 registers of this gated
clock lie along 1.5 mm of the south edge. The leaves of ``u_config/command_clk``
and ``u_ring/shift_clk`` are built the same way (1.03 to 1.29 mm, 93 to
145 ps). No other leaf was wider than 640 um, and none of those went over
59 ps.

The balancing step now splits every net that reaches a register or clock
gate over more than 400 um by position. A buffer driver moves to one group
and a copy of it drives each other group, so no sink gains a stage and the
long wire moves to the trunk net above, which takes the double-width rule on
Metal4 and Metal5. On R2c's placement 23 leaves were split by copies and one
by a buffer, and the widest leaf left is 397 um (1,288 um before).

The flow loads only the slow and fast corners. Sign-off's typical limit of
150 ps corresponds to about 185 ps at the slow corner: the kit's
``sg13g2_buf_16`` output transition is 1.23 to 1.54 times larger at slow
than at typical over the clock's range of input slew and load, and R2c's
sign-off read 1.25 to 1.63 (mean 1.50) at every register clock pin over
30 ps. The global-route estimate reads lower than extraction, by a factor of
1.37 at R2c's worst pin (164.5 ps estimated, 225.6 ps extracted, both slow),
so at global route we aim for well under 135 ps.

Diodes on clock nets
--------------------

Both diodes were inserted by the antenna repair after detailed routing (the
global route database of R2c has none on clock nets). With them removed from
the final database, the antenna check finds one violation::

    Pin: clock_pad_31520812/A (sg13g2_buf_4)
      Layer: Metal4
        Partial area ratio:  210.38
        Cumulative area ratio:  214.85
        Required ratio:  200.00 (Cumulative area) (VIOLATED)

on the trunk net ``clknet_2_2__leaf_clock_tap_west_south_net``. The input of
a ``sg13g2_buf_4`` has 0.315 um2 of gate, so at the kit's cumulative ratio of
200 it carries only about 150 um of double-width Metal4, and the first
padding buffer of a chain takes the branch's own wire. The first buffer of
each chain is now a ``sg13g2_buf_8`` (0.725 um2, about 360 um), which would
read a ratio of 91 on the same wire. The other chain buffers stay
``sg13g2_buf_4``. The second diode's net (``clknet_3_7__leaf_u_prefetch3/
g_entry[8].entry_clk``) shows no violation without its diode in the final
database, whose wire was routed again after the diode went in.

Trunk layers
------------

At global route every trunk net of R2c was already on Metal4 and Metal5:
its guides below Metal4 lie only in the global routing cells that hold its
pins. The 4,466 um below Metal4 in the check come from the detailed router.
Of R2c's 9,484 um of trunk wire below Metal4 in total, 2,300 um lie within
2 um of a pin, 4,516 um within one routing cell (7.2 um), 1,709 um within
two, and 959 um further away. The router joins pins whose cells touch on
Metal2 and Metal3, which the guides allow, and drops a wide Metal5 run to
Metal3 where Metal5 is blocked (a 50 um detour on
``clknet_0_u_prefetch2/g_entry[11].entry_clk``). By net type the off-layer
wire is on padding nets (1,309 um, 243 nets), the nets below the tool's root
buffers (1,262 um, 123 nets), clock-gate outputs and other small nets
(793 um, 184 nets), split nets (511 um, 36 nets) and other tool nets
(502 um, 63 nets).

``core_clk`` came from the netlist as a signal net, so it took neither the
rule nor the router's clock layers (311 um narrow on Metal4 and Metal5). The
trunk script now marks it as a clock.

Results
-------

At global route the worst register clock pin reads 93.8 ps at the slow
corner (``u_lane3/u_back/s3_col[2]``), against 164.5 ps for R2c at the same
stage, and the ``u_config`` leaves are no longer among the worst. With R2c's
factors that is about 100 ps at the typical corner after extraction.

==============================================  ===================  ===================
Figure                                          R2c                  CT6
==============================================  ===================  ===================
balance, core_clk latest / skew (slow)          2.594 / 0.376 ns     2.482 / 0.313 ns
balance, ring_clk skew (slow)                   0.258 ns             0.125 ns
padding buffers                                 622                  452
leaf nets wider than 400 um                     22 (widest 1,288)    0 (widest 397)
check at the tree, insertion / skew (slow)      2.987 / 0.626 ns     2.907 / 0.580 ns
check at the tree, tree pins over 0.4 ns        5 (0.547 ns)         4 (0.527 ns)
setup / hold after the tree                     -0.817 / +0.075 ns   -0.526 / +0.080 ns
at global route, insertion / skew (slow)        2.490 / 0.557 ns     2.370 / 0.354 ns
at global route, insertion / skew (fast)        1.090 / 0.235 ns     1.046 / 0.160 ns
at global route, ring_clk skew (slow)           0.331 ns             0.265 ns
register clock pin slew at global route, slow   164.5 ps, 6 over     93.8 ps, none over
                                                150 ps               120 ps
tree pins over 0.4 ns at global route (slow)    0 (0.303 ns)         0 (0.311 ns)
trunk nets without the rule                     1 (``core_clk``)     0 of 964
trunk guides below Metal4 away from pins        0 um                 72 um on 1 net
diodes on clock nets at global route            0                    0
setup WNS / TNS, hold WNS at global route       -1.512 / -16.86 /    -1.236 / -24.78 /
                                                +0.100 ns            +0.096 ns
==============================================  ===================  ===================

"Check at the tree" is ``scripts/check_clock.tcl`` on the clock tree
database with the platform's clock wire estimate, as in run R2. The rows at
global route are the same check on the global route database with
``estimate_parasitics -global_routing``. The timing row is the global route
stage's own report (``5_global_route.rpt``). The runs table's R2c row at
global route (-1.381 ns, -40.3 ns) was read from the repair step's log
earlier in that stage. Setup TNS is worse although WNS is better, and the
cause was not looked into.

The one trunk net with a guide off Metal4 and Metal5,
``clknet_3_5_0_clock_tap_channel_b_east_net``, has 50 um of Metal3 guide
between its driver and loads. The cause is not known.

What failed or went unchecked
-----------------------------

Detailed routing was not run, so the sign-off slew at the typical corner,
the diodes after routing and the trunk wire below Metal4 are not measured.
The copies and the first ``sg13g2_buf_8`` of each padding chain remove the
causes that were found, but the router's own use of Metal2 and Metal3 near
trunk pins and around blocked Metal5 is unchanged, so the trunk layer item is
expected to fail again. The check at the tree still reads insertion over
2.7 ns with the platform's clock wire estimate, as it did for R2c before
routing.

The ``sg13g2_buf_8`` figure for the diode is worked from the gate areas, not
measured. Swapping the 251 first padding buffers of R2c's final database to
``sg13g2_buf_8`` under the old wire cleared the violation above, but the
check then flagged a register pin on
``clknet_3_6__leaf_u_prefetch3/g_entry[6].entry_clk``, because the wire no
longer meets the new cell's input pin. That test therefore proves nothing
either way.
