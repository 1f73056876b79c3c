R17: prefetch buffers in the east column
========================================

R16 took the RTL with 24-word prefetch buffers through placement and global
routing, but its detailed routing was still at 625 violations after the
tenth optimization iteration when it was stopped. R17 reads where those
violations lay, changes the floorplan, and takes the result through the
flow, the ECO and sign-off.

Cause
-----

R16's router report after the tenth iteration (``5_route_drc.rpt-10.rpt``)
puts 605 of the 625 violations in one patch of channel B, at y = 1,214 to
1,243 um and x = 1,361 to 1,589 um. The lane 2 and lane 3 regions meet at
y = 1,213 to 1,217 um, and the nets in the violations are nearly all of
``u_prefetch2`` and ``u_prefetch3``:

::

    violation type: Short
        srcs: net:u_prefetch3/_1317_ net:u_prefetch3/_1444_
        bbox = (1378.4600, 1232.1800) - (1378.6600, 1232.3800) on Layer Metal2
    violation type: Short
        srcs: net:u_prefetch3/net17901 net:u_prefetch2/net19676
        bbox = (1390.4600, 1227.9800) - (1390.6600, 1228.6000) on Layer Metal2

Channel B meets the east column only in the 100 um below the keep-out. Both
buffers send their four front words east to the merger and take its late
``take`` back, so their cells gathered at the common edge of their regions,
on the side nearest that mouth. Channel A, whose mouth is open over its
whole height, had 20 violations.

Placement
---------

The prefetch buffers of lanes 2 and 3 go into the merger's region, so that
only each bank's read data, address and handshake cross channel B's mouth.
Four placements were made from the same netlist. The figures are the flow's
own, with ideal clocks and placement parasitics; densities are cell area
over the rows of each part of the core.

=====  ==========================================  ==========  =======  ========  ======
Run    Placement                                   WNS (ns)    West     Channels  East
=====  ==========================================  ==========  =======  ========  ======
R16    all buffers in the channels                 -4.098      --       71.1%     --
R17a   lanes 2 and 3 east, region from the         stopped     --       --        --
       middle of channel A
R17b   as R17a, prefetch nets of more than         -3.584      39.9%    48.1%     46.3%
       eight loads held from the placer's repair
R17c   all four buffers east, region over the      -2.564      40.8%    23.9%     73.9%
       whole column
R17d   as R17b, bank read registers in strips      -2.415      39.3%    48.3%     44.4%
       at their pins, region over the column
R17e   all four buffers east, with the strips      -3.432      39.2%    24.4%     74.4%
R17f   as R17e, macro block 100 um further west    -3.502      45.8%    25.7%     60.1%
=====  ==========================================  ==========  =======  ========  ======

R17a stopped in timing-driven global placement on a prefetch net, as R16a had
on a merger net, so commit 641232b holds prefetch nets of more than eight
loads out of the placer's repair as well. R17b and R17c were taken to global
route with the reserves of 65% on Metal2, 50% on Metal3 and 15% above.
Neither converged (30 extra iterations, with the router dropping the
non-default rule of clock nets in the east column to make room), and both
were stopped by hand. R17b then passed global route with R16's reserves, but
the repair after it stopped inside the tool:

::

    [ERROR DRT-9419] Inst u_ring/frame_fields\[18\]$_DFF_P__7695 not found in insts_set_

A review of R17b's placement and tree found that nothing held bank 3's read
capture registers at their pins. Pulled east toward the lane 3 buffer, they
lay up to 614 um from their ``B_DOUT`` pins (median 141 um, R16 32 um), and
the flow's repair after the tree ended at -0.092 ns on
``u_bank3/read_capture[5]``. The same review found R17b's merger region 70%
full while the rows below it held 6.6%. Commit bdb342d gives each bank's
``read_capture`` and ``read_data`` registers the whole rows within four row
heights of its pin edge and extends the merger's region over the column
below the keep-out (R17d). R17c's timing after the tree was the best of the
four in its setup repair (+0.001 ns, 21 hold buffers), but its east column at 73.9% routed
globally only with R16's reserves, with single nets of ``u_prefetch0`` at up
to 0.29 pF and a worst path of -4.84 ns on the global routes.

R17d's first global route passed with R16's reserves, but the incremental
route after the timing repair took 593 s and dropped the non-default rule of
clock nets of ``u_prefetch0`` to make room, and the repair after it stopped
on a clock net in channel A:

::

    [ERROR GRT-0183] Net clknet_1_1__leaf_clock_tap_sram_a_net: heap underflow during 3D maze routing.

Channel A still held the buffers of lanes 0 and 1, and the strips had taken
three rows from each lane region. Commit d2db4fb moves all four buffers into
the east column and keeps the strips (R17e). R17c, the same placement
without the strips (``runs/r17c_all_prefetch_east.patch`` on commit
579d40c), had meanwhile routed to 3 violations with its east column at
73.9%.

=====================================  ============  ============  ============
Figure                                 R16           R17c          R17e
=====================================  ============  ============  ============
placed cells                           62,053        61,024        60,151
placed WNS, ideal clocks (ns)          -4.098        -2.564        -3.432
channel rows used                      71.1%         23.9%         24.4%
east column rows used                  --            73.9%         74.4%
setup repair after the tree (ns)       -0.037        +0.001        +0.012
hold buffers after the tree            651           21            1,424
end of the tree stage (ns)             -0.284        -2.058        -1.537
on the global routes (ns)              +0.004        -4.838        -0.863
=====================================  ============  ============  ============

The tree stage ends with the hold repair and the clock balancing, whose
figure is the flow's last line of the stage (``worst slack max``).

Detailed routing of R17e
------------------------

R17e's global routes gave -0.863 ns setup and +0.097 ns hold after the
flow's repair, against R17c's -4.838 ns. Its detailed routing then
converged slowly. Iterations 0 to 8 (the router's numbering) ran on eight
threads in 6 to 11 minutes each, but from the 9th on the router worked on
one patch at a time, cpu time equal to elapsed, 7 to 23 minutes an
iteration:

======================  =======  =======  =======  =======  =======  =======
Iteration               0        5        10       15       20       25
======================  =======  =======  =======  =======  =======  =======
violations              37,518   1,414    368      170      84       631
minutes (elapsed)       11.4     7.8      22.9     9.3      3.7      1.8
======================  =======  =======  =======  =======  =======  =======

Iterations 22 to 24 ended at 40 violations each, the 25th at 631, and the
session stopped in the 26th, four hours into the stage. Started again from
the same global routes, the stage gave the same counts up to iteration 4
(1,832) and was then stopped by hand for R17f. The router's reports
put 366 of the 368 violations after iteration 10, and 629 of the 631
after iteration 25, in one patch of the east column at x = 2,023 to 2,174 um and
y = 613 to 725 um, beside the hit pins. The nets are the merger's and
``u_prefetch3``'s, with the buffers' front words (``words[...]``):

::

    violation type: Metal Spacing
        srcs: net:u_merger/out_next\[88\] net:u_merger/net12855
        bbox = (2080.2150, 679.6600) - (2080.4250, 679.8350) on Layer Metal2

The column's rows were 74.4% used at placement, above the placement density
of 62%, so global placement could not spread the cells. After the tree, 50 um
squares around the patch held 85% to 110% of their area in cells (the
squares are counted by cell origin, so a full one can pass 100%), with up
to 246 cells in one.

Wider east column (R17f)
------------------------

The outline is fixed, so the east column can only grow at the west column's
expense. The west column was 39.2% used. Moving the macro block 100 um west
(a gap of 130 um instead of 30 um to the keep-out) gives the east column
695,664 um2 of rows and the west column 818,708 um2. R17f places the same
netlist as R17e with only that change:

=====================================  ============  ============
Figure                                 R17e          R17f
=====================================  ============  ============
placed WNS, ideal clocks (ns)          -3.432        -3.502
west column rows used                  39.2%         45.8%
east column rows used                  74.4%         60.1%
=====================================  ============  ============

R17f's tree stage ended at -0.099 ns setup and +0.089 ns hold, with 1,163
hold buffers, and its global routes gave +0.002 ns setup and +0.100 ns hold
after the flow's repair. The trunk routing left 2 violations, both against
its own temporary obstructions. Detailed routing then converged in five
iterations:

======================  =======  =======  =======  =======  =======  =======
Iteration               0        1        2        3        4        6
======================  =======  =======  =======  =======  =======  =======
R17e violations         37,518   11,619   9,172    3,172    1,832    1,172
R17f violations         26,682   6,777    4,916    271      2        0
======================  =======  =======  =======  =======  =======  =======

The stage took 12.9 minutes on eight threads. The router's antenna check
then found 31 nets over the ratio, and after the diodes a second routing
went from 586 violations to 0 in 1.9 minutes.

R17f ran in a copy of R17e's checkout with only the new floorplan script,
and it took R17e's synthesis, whose inputs are the same. The script was then
committed as e599521 with its comment corrected after the review (F6). The
flow's stage sums were rewritten for that file and the later stages' stamps
touched in order, so ``make`` takes the results as built from e599521.

ECO and sign-off (R17f, R17g)
-----------------------------

``make signoff`` then ran the final stage, the ECO, the own checks and the
sign-off command on R17f. The ECO took setup from -0.209 ns at 21 endpoints
(on the flow's extraction) to +0.039 ns and cleared 190 data slew pins in
three passes, but left one net over its capacitance limit, which sign-off's
electrical group failed:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table3/u_sram/A_DOUT[1] 70.63 fF (at most 64)

The ECO repaired slew misses by sizing up the driver or, where the driver
has no stronger size, with a buffer at its output, but it took no action on
a capacitance miss, and an SRAM output cannot be resized. Commit ba49bae
adds the nets over their capacitance limit to the same list. R17g is the ECO
of ba49bae on R17f's routed database, in a copy of R17f's build:

=====================================  ============  ============
Figure (ECO's own report)              R17f          R17g
=====================================  ============  ============
setup WNS after, slow (ns)             +0.039        +0.037
hold WNS after, fast (ns)              +0.069        +0.069
data pins over the slew limit          0             0
data nets over the capacitance limit   1             0
cells added / resized                  54 / 35       53 / 35
passes                                 4             2
=====================================  ============  ============

R17g's sign-off figures:

=====================================  ==============================
Check                                  R17g
=====================================  ==============================
setup, func, slow aged (ns)            +0.037
hold, fast (ns)                        +0.109
clock insertion / skew, slow (ns)      2.219 / 0.443
trunk wire off Metal4 and Metal5       100.5 um on 15 nets
power on the workload, typical         34.61 mW
IR drop VDD / VSS                      0.11% / 0.09%
DRC                                    passes, 3 of 3 items (3,912 s)
verdict                                SIGNOFF OPEN (goals)
=====================================  ==============================

R17f's own sign-off run gave SIGNOFF FAIL on the electrical group alone, with
the same timing and DRC passing (3,904 s). In both runs ``make signoff``
fails on the trunk-layer item of ``make check-clock`` and on the open goal
(both listed in ``signoff/pending``), and R17f also on its ECO's own report.
R17g ran at ba49bae's scripts in a copy of R17f's build. The next commit
changed only comments in ``flow/floorplan.tcl`` and ``flow/eco.tcl``.

What failed or went unchecked
-----------------------------

R17f and R17g still fail the trunk-layer item of ``make check-clock``:
100.5 um of trunk wire on Metal2 and Metal3 on 15 nets, 61.9 um of it on
``clock_split_net_1_019133``, whose clock balancing buffers the tree placed
against the west core edge (x = 11 to 51 um). A walk of its wire in R17g's
database finds it on Metal2 and Metal3 at x = 9.1 to 9.6 um, in the margin
west of the core, from y = 442 to 497 um. Why the router left Metal4 and
Metal5 there was not studied. The review of R17f's tree (F4 to F8) found ``scan_en``'s input
delay at the ideal clock edge, which costs about 1,160 hold buffers, and
its densest 50 um squares after the tree at up to 97.8%. Neither was
changed, and detailed routing met no difficulty there. R17c's ECO was still
routing when the session stopped, and R17b's and R17d's stops inside the
tool (DRT-9419, GRT-0183) were not reported or tried again.
