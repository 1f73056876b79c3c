CT7: clock trunks routed first, with Metal2 and Metal3 closed away from their pins
==================================================================================

The trunk rule asks for trunk wire on Metal4 and Metal5 only, beyond pin
access. Runs R8 to R12 left 3,905.6 um on Metal2 and Metal3 beyond pin access
on 624 trunk nets, all of it from the detailed router (run CT6): the global
router keeps the trunk nets on Metal4 and Metal5, but their guides reach the
lower layers in every routing cell that holds one of their pins, and the
detailed router joins nearby pins there and steps down under the Metal5
straps. Three attempts (R3, R4 with ``core_clk`` under the rule, R5 and R8
with the leaves split) moved the figure between 4,466 and 3,905.6 um. CT7 is
the fourth attempt, and the first to work on the router itself.

Method
------

The router has no layer range for a net. ``flow/route_clock_first.tcl``
therefore routes the 1,062 nets with the trunk rule on their own, in a
session between global and detailed routing, with obstructions on Metal2 and
Metal3 over the whole core except a window round each of their 3,661 pins.
Every other net is held out: its guides are set aside and it gets a FIXED
wire that copies one shape of its first cell pin. The session then removes
the copies and the obstructions, puts the 488,983 guides back (each counted)
and writes the global route database again with the trunk wires. The flow's
detailed routing follows, with the trunk wires given to the router as FIXED
wiring with widened patches over their double-width segments and the rules
taken off (``flow/route_clock_hold.tcl``, as the ECO does since run E11), and
``flow/route_clock_restore.tcl`` puts wires and rules back after the router
and its antenna repair, failing the stage if the router rewrote a trunk or a
trunk net changed its pins.

What did not work on the way, each seen in this run's sessions:

- With the other nets' guides in place and only the FIXED copy, the router
  assigned tracks to every net (163,932 vertical and 254,774 horizontal
  wires, against 6,700 and 8,695 for the trunks alone), and was stopped.
- Marking the other nets special, with their pins connected, routed the
  trunks to no violation and then crashed as the router wrote access points
  (``odb::dbITerm::setAccessPoint``). Taking the other nets off their cell
  pins crashed it while it read the ports
  (``TopLayerBTermHandler::processBTermsAboveTopLayer``), with the ports on
  their nets and without.
- A FIXED square of 0.08 um at the centre of each held net's first pin box,
  under the Metal1 width rule, left the router's first iteration without
  progress for ten minutes; it was stopped.
- Holding the trunks and routing the other nets in the same session as the
  trunk routing: the router keeps its own copy of the design between calls
  and read the held nets as special in the second call. That is why the
  trunk routing runs in a session of its own.

Window size
-----------

The windows are open to every trunk net, so a net can run on Metal2 or
Metal3 through the windows of other trunk nets whose pins stand close to its
own. On R12's global route database (``5_1_grt.odb``, taken from R12's clone,
since the global route's inputs are unchanged):

=========================  ==============  ==============  =====================
Margin round each pin      1.5 um (CT7a)   1.0 um (CT7b)   0.5 um
=========================  ==============  ==============  =====================
violations, first / last   1,940 / 0       2,063 / 0       5,695 / 301 (stopped
iteration                                                  after the sixth)
trunk wire, Metal2         1,318.5 um      725.8 um        --
trunk wire, Metal3         2,508.3 um      1,397.0 um      --
trunk wire, Metal4         53,888.6 um     54,702.1 um     --
trunk wire, Metal5         85,462.4 um     86,466.8 um     --
below Metal4 beyond 2 um   1,112 um        498 um          --
of the net's own pins
(sampled)
=========================  ==============  ==============  =====================

The last row is a separate sampling script (a point every 0.1 um along each
Metal2 and Metal3 segment's centre line), which put all of that wire inside
another trunk net's pin window and none outside every window. On CT7a's
database the clock check itself, with the leaf nets still unrouted, read:

::

    trunk pin access (below Metal4 or narrow, within 2.0 um of a pin): 2807.6 um
    FAIL trunk layers: 1019.2 um of trunk wire off Metal4/Metal5 beyond pin access on 310 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets
    PASS trunk spacing: 0 shapes of other nets or cells closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 0 trunk nets

Detailed routing
----------------

CT7a's detailed routing stood at 12 violations from the fifth iteration to
the tenth, where it was stopped: 11 shorts and one spacing violation on
Metal2, each between a signal net and a trunk net (ten of them padding
nets), where a trunk's Metal2 took a neighbouring signal pin's access and
the fixed trunk could not give way. A variant of CT7b that also closed
Metal2 over the other nets' pins inside the windows left 24 violations in
the trunk routing itself from its fourth iteration on, and was stopped.

CT7b's detailed routing (seven threads, in a copy of R12's clone) ended with
no violation after 2,766 s, against R12's 3,727 s at eight threads. The
flow's antenna repair that follows then put diodes on three trunk nets, and
the restore step failed the stage:

::

    route_clock_restore: 1062 trunk wires and rules put back; rewritten by the router 9, pins changed 3, different after 0

Held as FIXED wires with widened patches, the trunks read as larger metal to
the antenna check. On CT7b's trunk database the check finds no violation on
the drawn wires and three on the held ones (``clknet_0_u_lane3/u_front/
s2_clock``, ``clknet_1_0__leaf_clock_tap_west_north_net``,
``clknet_2_1_0_clock_tap_west_south_net``). ``flow/route_clock_hold.tcl``
now wraps the antenna check and repair so that the held trunks are special
nets while they run, which both pass over; the restore step undoes the wrap.
Six of the nine rewritten wires carried no diode, and no cause was found for
them.

CT7c
----

CT7c is CT7b's trunk database routed again at eight threads with the wrap.
The stage passed: the router ended with no violation after 2,952 s, the
antenna repair put 39 and then 2 diodes on signal nets and left no
violation, and

::

    route_clock_restore: 1062 trunk wires and rules put back; rewritten by the router 0, pins changed 0, different after 0

The whole detailed routing stage took 4,267 s (R12: 5,995 s). The clock check
(``scripts/check_clock.tcl``, ``func`` mode) on CT7c's ``5_route.odb``:

::

    PASS insertion core_clk slow: 2.441 ns (limit 2.7), latest u_lane0/u_back/bank_data[5]$_SDFF_PP0_/CLK
    PASS skew core_clk slow: 0.523 ns (limit 0.6), latest u_lane0/u_back/bank_data[5]$_SDFF_PP0_/CLK 2.441 ns, earliest u_table1/u_sram/A_CLK 1.918 ns
    PASS skew core_clk fast: 0.236 ns (limit 0.6), latest u_bank3/read_data[31]$_DFF_P_/CLK 1.079 ns, earliest u_table1/u_sram/A_CLK 0.842 ns
    PASS slew func slow: 13511 pins, 0 over 0.4 ns, worst 0.299 ns at clkbuf_0_u_prefetch3/g_entry[1].entry_clk/A
    FAIL trunk layers: 455.0 um of trunk wire off Metal4/Metal5 beyond pin access on 194 nets
    PASS trunk width: 0.0 um of trunk wire on Metal4/Metal5 narrower than 0.4 um beyond pin access on 0 nets
    FAIL trunk spacing: 8 shapes of other nets or cells closer than 0.42 um to wide trunk wire on Metal4/Metal5, beside 8 trunk nets

In ``shift`` mode the same database passes parasitics, sinks and slew
(13,511 pins, none over 0.4 ns, worst 0.299 ns at slow and 0.160 ns at fast).

The trunk wire below Metal4 beyond pin access falls from 3,905.6 um on 624
nets (R8 to R12) to 455.0 um on 194 nets; the longest piece is 13.6 um on a
padding net, and all of it runs through other trunk nets' pin windows. The
insertion delay and skew are R12's within 5 ps. The spacing item, which
passed on every earlier layout, now fails by 5 nm: eight shapes at 0.415 um.
The patches were widened by 0.18 um as in the ECO, so the router kept about
0.235 um from them; ``flow/route_clock_hold.tcl`` now widens by 0.19 um,
which no run has tried yet.

What was not run or not checked
-------------------------------

- The stage was not run through the project's ``make``: the trunk routing
  was run by hand on R12's global route database, and ORFS's own steps
  (``do-5_2_route`` to ``do-5_route.sdc``) after it, in a copy of R12's
  clone. The new recipe lines of the route stage in the ``Makefile`` have not
  run. The trunk routing ran at four threads here and will run at eight in
  the flow, which may give other wires.
- No final stage, ECO, sign-off run (DRC, LVS, timing) or hand-off was run on
  CT7c. Setup and hold of the new routing are not measured.
- The residual 455 um would need the windows of close trunk pins kept apart
  (for example, routing the trunk nets in groups whose windows do not
  touch); that was not tried.
- Copying a build area carries the absolute paths of its ``flow_vars.tcl``:
  the first trunk routing runs of CT7 read and wrote R12's clone through
  them. R12's global route database there was put back from a copy taken
  before (byte for byte), and its two stray report files removed.
