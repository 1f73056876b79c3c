T8 and E11 to E13: clock wires given to the router as fixed wiring, and sign-off R10
=====================================================================================

The ECO runs are the ECO stage on R8's routed flow database, in a clone with
R8's flow results, at seven threads so that two could run side by side.
Their figures after the ECO are the ECO's own extraction, scaled as in the
hand-off.

Cause
-----

Sign-off of E8's layout (run R9, ``e8_eco_sizing.rst``) failed routing, DRC
and LVS on Metal4 and Metal5 spacing beside the clock trunks and on one
short under a put-back clock wire. The router's reader of existing wiring
(``io::Parser::updateNetRouting`` in OpenROAD's detailed router) gives every
path segment the layer's default width and skips the path rules, so it saw
the 0.4 um trunks as 0.2 um wires. It reads two other things as they are
drawn: a wire's patch rectangles (``RECT`` in the encoding), at their own
size, and the wire type of the first path. A net whose first path is
``FIXED`` is fixed for the router, which then does not rip it up.

Fix
---

Commit 642de7c gives the router the kept copy of each clock wire as
``FIXED`` wiring while it runs. Each segment wider than the layer's default
gets a patch over it, widened by 0.18 um on every side. That is the trunk
rule's spacing of 0.42 um less the 0.24 um that the kit asks beside a wide
wire, so a net laid at the kit's spacing from the patch keeps the rule's
spacing from the trunk. A net with no wide segment gets its first segment as
a patch, since the first path carries the type. After the router, the copies
are put back as before, and the report now fails when the router has
rewritten any of the fixed wires. The same commit adds a third pass, a
second sizing pass on the second pass's extraction.

T8
--

T8 read R8's database, ran the ECO's incremental global route with nothing
changed, gave the 2,774 clock wires to the router in this form and ran three
router iterations, once with the 0.18 um widening and once without.

::

    kept 2774 clock wires, 689 with wide segments
    [INFO DRT-0199]   Number of violations = 0.
    router changed 0 fixed clock nets
    put back, geometry differs on 0

Both forms gave the same lines. T2, the same test with the clock wires as
they are in the database and the rules taken off, began at 3 violations and
rewrote the encoding of 1,024 clock nets. So the widened patches set off no
false violation against the wiring that the flow's router laid at the rule's
spacing.

E11 and E12
-----------

E11 ran commit 642de7c, three passes. E12 was the same with two passes (a
local change of ``passes``, in a second clone), to see what the third pass
adds. The two are the same up to the end of the second pass.

=======================================  ==========  ==========  ==========
Figure                                   E9          E12         E11
=======================================  ==========  ==========  ==========
setup WNS, slow, aged (ns)               -0.058      -0.032      +0.039
setup TNS, slow, aged (ns)               -0.093      -0.039      0
failing setup endpoints                  3           2           0
hold WNS, fast (ns)                      +0.075      +0.074      +0.074
data pins over the 1 ns slew limit       4           4           0
router violations after the last route   0           0           0
clock wires rewritten by the router      --          0           0
clock wires different as written         0           0           0
cells added, resized                     74, 59      75, 59      77, 60
nets routed again                        672         692         705
run time (min)                           50.5 (8)    67.8 (7)    83.5 (7)
=======================================  ==========  ==========  ==========

E9 is the previous landed ECO (``e8_eco_sizing.rst``). The passes of E11:

====  ====================  ==========  ====================  ==========================
Pass  Edits                 Estimate    Routed                Router violations
====  ====================  ==========  ====================  ==========================
1     105 cells, 558 nets   +0.023 ns   -0.246 ns at 7, 46    3,451 to 0 in 5 iterations
                                        slew pins
2     29 cells, 168 nets    +0.001 ns   -0.032 ns at 2, 4     2,308 to 0 in 7; one
                                        slew pins             antenna round, 9 to 0
3     4 cells, 16 nets      +0.039 ns   +0.039 ns, no slew    728 to 0 in 4
                                        pin
====  ====================  ==========  ====================  ==========================

The third pass found the two nets that were over the slew limit after the
second (from ``u_prefetch0/_3259_`` and ``u_prefetch0/_3094_``, E9's and
E12's four pins), put a buffer on each and sized two cells for setup. From
the report:

::

    setup WNS, slow (ns)                   -0.439        0.039
    slew over the limit, data                 249            0
    clock net wires kept 2774, left to the router for a new pin 0, changed before routing 14,
    rewritten by the router 0, different after routing 0, different as written 0
    detailed router violations 0, antenna repair rounds 1, antenna nets 0
    PASS every violation that the ECO repairs is gone

``make eco`` passed. The router rewrote none of the fixed clock wires in
any of the four routings of E11, so what it held in memory was what the
database held after each put-back.

What is not explained
---------------------

Before the second routing 7 clock wires differed from the start, and before
the third 13 (the 7 and 6 more), although each routing had put every copy
back. They are leaf and lower nets of ``u_prefetch0``'s column clocks,
``u_merger``'s output and skid clocks and one channel tap, and in E12 a
probe found new slew buffers and resized buffers of the ECO inside the
wire boxes of four of them, none on their pins. A probe then ran the third
pass's steps on E12's final database in a session of its own, with no
routing before them, and compared every clock wire with the start after each
step (incremental global route start, the sizing with its two slew buffers
and two resized cells, legalization, the wire removal of 16 nets, the
incremental global route end and the timing): none differed after any step.
The change therefore needs a routing earlier in the same session, in which
the router keeps its design, and is not made by the steps alone. How the
router's copy reaches the database between routings was not traced. Each
routing starts from the kept copies, so the router sees and the database
keeps the wires from the start.

E13
---

E11 ran at seven threads, while ``make signoff`` runs the ECO at
``NUM_CORES`` (eight), which gives a layout of its own. E13 ran the same
script at eight threads (commit 7d769d8, whose ECO inputs are those of
642de7c). It took the same passes with the same edits (105, 29 and 4 cells),
routed each to 0 violations, rewrote no clock wire and passed, with setup
+0.031 ns, hold +0.074 ns and no slew pin by its own extraction, in 81.1
minutes. E13's layout was not signed off.

R10
---

R10 is ``make signoff`` of commit ad1c3de in R8's clone, whose flow results
are R8's and whose flow inputs are unchanged since, with E11's ECO results
copied in (``make`` found the sums of the ECO's inputs unchanged and took
them as built). Commit ad1c3de also took the slack and electrical rows off
the open items, on E11's own figures. The verdict:

::

    PASS  electrical   19 of 19 items passed, 309 s
    PASS  slack        36 of 36 items passed, 317 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  lvs          11 of 11 items passed, 1497 s
    PASS  drc          3 of 3 items passed, 8741 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN colyton_cpe (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

=======================================  ==================  ==================  ==================
Figure                                   R8 (release 1.1)    R9 (E8's layout)    R10 (E11's layout)
=======================================  ==================  ==================  ==================
setup slack, slow, aged (ns)             -0.439              -0.251              +0.039
failing setup endpoints                  20                  5                   0
hold slack, fast (ns)                    +0.105              +0.105              +0.105
data pins over the slew limit            249                 4                   0
routing check                            pass                309 spacing, 1      pass
                                                             short
DRC                                      pass                398 misses          pass
LVS                                      pass                1 short             pass
verdict                                  FAIL (antenna row)  FAIL                OPEN (goals)
=======================================  ==================  ==================  ==================

Setup matches E11's own extraction to the picosecond (0.038634 ns against
+0.039). The worst setup path is now a bank's read data to its falling-edge
capture register (``u_bank1/u_sram/B_DOUT[14]``), the window that the
specification's section Clocks derives, and no longer the merger. The worst
data slew is 0.998 ns at ``u_merger/wire18496/A``. The own clock check gave
insertion 2.441 ns and skew 0.518 ns at slow (R8: 2.440 and 0.517) and
failed only on the trunk layers, 3,905.6 um on 624 nets as in R8, so
``make signoff`` ended with ``failed: check-clock``. The other own checks,
the hand-off views (31, none missing), their abstract check and its
self-test passed.

The routing check notes that nets with a non-default rule were held to the
kit's spacing, not the rule's. No check measured whether the nets that the
ECO laid beside the trunks keep the rule's 0.42 um. The patches ask the
router for at least 0.39 um beside a short run and 0.42 um beside a run of
more than 1 um.
