R16: prefetch buffers of 24 words
=================================

With the lanes' loads varying from event to event, the output set the rate
below what the loads and the slots allow (run W1). The prefetch buffers grew
from 16 to 24 words a lane (commit 98a7c17), and R16 takes that netlist
through the flow, the ECO and sign-off.

Global placement
----------------

The first ``make signoff`` of commit 98a7c17, and CI run CI20, stopped in
timing-driven global placement:

::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 254, overflow: 0.634, keep resizer changes at: 1, HPWL: 2028993353
    [CRITICAL RSZ-2008] buffering pin u_merger/_5103_/Y: wire step options empty

``u_merger/_5103_`` drives 128 loads. As run S2 found for an earlier merger
net, early in placement the merger's cells gather on the corner of their
region, and the rebuffer cannot take more loads on one point than the fanout
limit of 8. Three settings were tried in copies of the flow on the same
floorplan. With ``-timing_driven_net_reweight_overflow {40 20}`` the first
timing-driven iteration came at 39% overflow and stopped on another merger
net (``u_merger/_5246_``), and with ``{50 20}`` it came at 49% and stopped on
the first net again.
``GPL_KEEP_OVERFLOW = 0.5`` made the iteration virtual, and it stopped all
the same, since the repair runs before its changes are dropped.

Commit 5f74840 holds the merger's 115 nets of more than eight loads out of
the placer's timing repair (``flow/global_place_pre.tcl``) and releases them
after placement, where ``repair_design`` buffers them. Holding every
region's nets of more than eight loads (939) also passed, with -4.359 ns
instead of -4.098 ns placed. Keeping the repair's buffers through placement
instead, by inserting them before it as dont-touch cells, stopped the
placer's repair on their pins (RSZ-3006).

The placed slack with ideal clocks is -4.098 ns (R15: -1.306 ns), on the
merger's packing paths from ``u_merger/skid_valid``, whose held nets were
buffered after placement with chains of ``sg13g2_buf_1``. The setup repair
after the clock tree took it to -0.037 ns, and the hold repair after it,
with 651 hold buffers (R15: 20), to -0.284 ns.

=====================================  ===============  ===============
Figure                                 R15              R16
=====================================  ===============  ===============
synthesized cells (with ABC's          45,109           48,806
buffers and ties)
floorplan utilization                  52.0%            54.2%
placed cells                           56,124           62,053
channel rows used                      57.4%            71.1%
placed WNS, ideal clocks (ns)          -1.306           -4.098
after the tree's setup repair (ns)     -0.006           -0.037
after its hold repair (ns)             -0.006           -0.284
=====================================  ===============  ===============

Global route
------------

The channels hold the prefetch buffers, and their rows are 71% full. With
the reserves of R15 (40% of Metal3, 15% of Metal4 and Metal5) the global
route passed, and the incremental route after the repair at global route
stopped:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

on three gcells of horizontal overflow 1 at x = 1570 um, where the
buffers' words run east to the merger. With 30% of Metal3 it stopped after
the setup and hold repair (GRT-0116), on three gcells at the lower channel's
SRAM edge. With 30% of Metal3 and 5% of Metal5 every incremental route
passed, but the repair hook after it stopped on a route tree:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_merger/place16716/X'
    and net 'u_merger/net16715' at grid (1940400, 500400): found route to 1 pins, expected 2

With 25% of Metal3, 10% of Metal4 and 5% of Metal5 (commit 2b654df) the
stage passed, at +0.004 ns setup and +0.100 ns hold on the global routes.
The last two settings ran side by side in two copies of the clone's build
from the clock tree on, and the run continued in the copy that passed. Its
route stage ran with the settings of commit 2b654df under an earlier wording
of their comment; the stage's input sum was carried over to the committed
file, which differs only in that comment.

Trunk routing
-------------

The trunks are routed first, with Metal2 and Metal3 closed outside windows of
1.0 um round their pins and a strip of 0.1 um between the windows of
different nets (``flow/route_clock_first.tcl``). In R16e it ended with one
short:

::

    violation type: Short
        srcs: obstruction:  obstruction:  net:clock_pad_net_2322672
        bbox = (1285.3520, 433.3400) - (1285.4520, 433.5400) on Layer Metal2

The net enters the input of ``clock_pad_2422674``, whose output pin, on
another trunk net, stands 0.675 um to the west, and the strip runs between
the two pins. Commit f88c48d removed a strip that the router crossed and
routed the trunks again, which left two violations of the same net at the
same spot, against one obstruction. Commit 85011d2 drops that retry and
lists a violation between one trunk net and the obstructions alone instead
of failing on it, since the obstructions are removed before the other nets
are routed. Its wire counts in the trunk layer report where it lies on
Metal2 or Metal3. The route stage of R16 was finished by hand in the copy of
the build, as the project's Makefile runs it (the trunk script on the global
route database, then the flow's detailed routing), and its input sum was
written from the committed files afterwards.

What failed or went unchecked
-----------------------------

R16's detailed routing converged slowly, its iterations lengthening to nine
and then 18 minutes each (R15 routed clean in 23 minutes in all), and it was
stopped by hand at landing, one hour and 20 minutes in:

::

    [INFO DRT-0199]   Number of violations = 36572.     (first pass)
    [INFO DRT-0199]   Number of violations = 2724.      (third optimization iteration)
    [INFO DRT-0199]   Number of violations = 906.       (ninth optimization iteration)
    [INFO DRT-0199]   Number of violations = 625.       (tenth optimization iteration)
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing      231     17      7      1
    Short              267     59     30     13

Where the violations lie was not read. The routed layout, the ECO, the own
checks on the layout and sign-off have not been measured for the 24-word
RTL. The placed and global-route figures above are
the flow's own estimates. The trunk routing's new acceptance was run alone
in tclsh on R16's report, which passed, and on two planted reports, a short
between two trunk nets and a short against an SRAM's obstruction, which
both failed. It has no self-test in the Makefile. The starting utilization of
54.2% misses the specification's 52% within one point and stands in
``signoff/pending``. The hold repair after the tree took 651 buffers against
R15's 20, on scan inputs (``SCE`` and ``SCD``) at the fast corner, and the cause
was not looked into.
