E14 and R14: the ECO on routing with the trunks routed first
============================================================

R13's ECO laid a Metal2 short on a leaf clock net (see the R13 record). The
cause was found on R13's database: the ECO had resized ``place17041`` from
``sg13g2_buf_1`` to ``sg13g2_buf_2``, which moved its X pin under the held
leaf clock wire at x = 196.7 to 196.9 um. The detailed router keeps a net
that it read as FIXED fixed for the whole session and never routes it again,
so the new pin's access went over the clock wire. Two ECO changes followed:

- commit 805efba: leaf clock nets over changed cells are routed again as
  neighbours, slew sizing aims 0.03 ns under the 1.0 ns limit, a resize that
  raises the slew violation count is undone, and trunk patches are widened
  by 0.21 um, as in the route stage's hold;
- commit 62689d4: only the 1,062 clock nets with the trunk rule are held as
  FIXED copies. The 1,712 leaf nets are routed like signal nets, and the
  report counts those that came out with another wire. A fourth sizing pass
  runs when the third pass routes with a miss.

E14
---

ECO of 805efba on R13's routed database, six threads, 135.2 minutes. Three
leaf nets came out of the first routing without wire and were released, 16
leaf nets in all. At R13's short the released leaf net moved to x = 196.22 to
196.42 um and ``net17040`` was clean. The second pass routed to -0.079 ns at
4 endpoints with 1 slew pin, and the third, estimated at +0.024 ns, ended at
-0.040 ns at 2 endpoints with no slew pin.

R14
---

Route stage of commit bf7c72b through ``make`` on R12's stages up to the
clock tree (sums deleted so that make took them as built), in a clone, then
``make eco`` at commit 62689d4, eight threads. Trunk routing took 27 minutes
(24 iterations, with the machine shared) and ORFS's detailed routing 4,302 s
with 0 violations, 0 antenna violations and no trunk wire rewritten. Trunk
wire: Metal2 141.5 um, Metal3 727.2 um, Metal4 55,384.7 um, Metal5 87,192.1
um, as in CT8a.

``make check-clock VARIANT=base`` on the flow's routed database:

=========================  ==================  ===================================
Item                       Figure              Verdict
=========================  ==================  ===================================
insertion, slow / fast     2.443 / 1.078 ns    pass
skew, slow / fast          0.518 / 0.228 ns    pass
slew over 0.4 ns           0 of 13,511 pins    pass (worst 0.296 ns)
trunk layers               42.6 um on 16 nets  fail
trunk spacing              0 shapes            pass
=========================  ==================  ===================================

The sign-off command on the flow's routed database (``-D variant=base``,
its own output folder) passed every group it finished except electrical
(245 data slew pins, worst 1.319 ns) and slack (setup -0.431 ns at 19
endpoints, ``u_prefetch0`` rotation to ``u_merger/hit_data[113]``), both of
which the ECO is there to repair. Routing passed 6 of 6 items and LVS 11 of
11. Its DRC deck had not ended when the session stopped, so it has no
verdict.

The ECO ran for 134.0 minutes:

==================================  =========  =========  =========  =========
Pass                                1          2          3          4
==================================  =========  =========  =========  =========
setup, estimate (ns)                +0.029     +0.001     +0.014     +0.007
setup, routed and extracted (ns)    -0.342     -0.070     -0.063     -0.005
endpoints over                      14         4          3          1
slew pins over                      39         2          0          0
==================================  =========  =========  =========  =========

::

    setup -0.431 -> -0.005 ns at 1 endpoint (u_merger/hit_data[123]), hold +0.076 ns
    slew pins 245 -> 0, capacitance, fanout and ports 0
    cells added 92 (antennanp 5, buf_1 3, buf_2 3, buf_4 73, buf_8 8), resized 82
    nets routed again 914 (590 neighbours, 15 leaf clock nets); leaf nets with another wire 28 of 1712
    held nets changed before routing 5, rewritten 0; router violations 0, antenna nets 0

``make eco`` failed on the 5 ps. Each pass loses about 0.07 ns between the
estimate on the old extraction and the routed result. A likely cause, not
verified, is that every net of a resized cell is routed again and comes out
longer. The own checks and the sign-off command were not run on the ECO's
layout. The R15 flow run replaced this layout (see the R15 record).
