R15: the latency hold removed and the span of the open events limited
======================================================================

Two faults in the RTL of release 1.3 were mended in one netlist, and R15 takes
it through ``make signoff`` from a clean checkout.

The latency hold lowered ``cluN_ready`` of the lane at the lowest reach while
the events ahead of it would take too long to leave. That lane is the one
whose markers every other lane's events wait for. A lane that lost a single
cycle, to a table access, a low ``hit_ready`` or an idle source, was held back
further, never caught up, and kept the slots that the others waited for.
The hold is removed with everything that served it (the single-word pause,
the lanes' marker counts and the merger's drain flags), so ``cluN_ready``
follows the skid buffer alone.

A word at the tail that matched no slot opened one with no order compare,
and a word that matched none while its lane had open slots was judged by one
compare with the newest tag. Once the open events spanned half the tag space
an older tag counted as later, walked the whole queue, and the lane's next
words opened slots behind newer events, so events left twice. A first mend
(commit 9bbb581) compared such a word with the slot at its lane's cursor. The
review of that change (design review T1) showed that two open slots can then
share a tag once the span reaches 65,536. Commit 8022a8f bounds the span
instead: a slot opens only for a tag later than the newest event that has
left, and a word further on waits in S2. The single compare with the newest
tag is exact within that bound and is kept, one slot a cycle.

Bench
-----

``make bench`` at commit ef0fd1d, ``SLOTS`` = 12, and ``make bench-slots`` at
16 and 32. The new rate tests and the directed case were also run on the RTL
of 62689d4:

==========================================  ===============  ===================
Figure                                      RTL of 62689d4   RTL of 8022a8f
==========================================  ===============  ===================
``lag_words_per_cycle``, worst lane         1.895 (fails)    4.000 (12 and 32)
``disturb_words_per_cycle``, worst of 121   2.200 (fails)    4.000 (12 and 32)
longest disturbed workload (cycles)         3,742            2,161
``independent_words_per_cycle``             3.873            4.000
``stream_words_per_cycle``, workload        4.000            4.000
workload latency (cycles)                   13               13
``tag_span``                                fails            passes
worst latency over all runs (cycles)        188              317
events over 14 cycles at 12 slots           30               58
==========================================  ===============  ===================

On the old RTL the disturbance collapsed the rate at 37 of 41 table-write
moments, 6 of 40 ``hit_ready`` moments and 10 of 40 idle-source moments, to
2.200 to 2.228 words a cycle for the rest of the workload. In ``tag_span`` the
old RTL let B+45000 and B+60000 leave twice and B+20000 after B+60000.

Without the hold more events exceed the 14-cycle bound, as the specification
(Latency) expects: the ring run's backlog after ``hit_ready`` was low reaches
317 cycles, and ``tag_span``'s B+60000 waits 264 cycles for the span.

Flow
----

``make signoff`` in a clean clone of commit 8022a8f, eight threads, started
at 00:09. The flow reached GDS at 01:10: placement 10 minutes, clock tree 5,
global route 9, trunk routing 9 and detailed routing 23 minutes, with 0
violations, 0 antenna violations and no trunk wire rewritten:

::

    route_clock_first: trunk wire Metal2 101.0 um, Metal3 694.1 um, Metal4 53077.4 um, Metal5 85873.9 um
    route_clock_restore: 1053 trunk wires and rules put back; rewritten by the router 0, pins changed 0, different after 0
    [INFO DRT-0199]   Number of violations = 0.

Synthesis gave 45,117 cells (R12: 45,624), detailed placement 56,124 (R12:
57,142). After placement the worst setup paths ran from a lane's S2 kind
register into the slot table's registered compares (-1.306 ns with ideal
clocks), the new ``in_span`` registers among them at -1.232 ns, as the tag
compares were in earlier runs. At global route the flow's estimate was
-0.115 ns.

ECO
---

``make eco`` took 30.2 minutes and stopped after the third pass, which routed
clean:

::

    setup WNS, slow (ns)                   -0.401        0.005
    setup endpoints, slow                      32            0
    slew over the limit, data                 310            0
    cells added 72, resized 90, removed 0
    clock leaf nets 1735, with another wire after the ECO 32
    clock net wires with a rule kept 1053, changed before routing 13, rewritten by the router 0
    pass 1: 90 cells added or changed, 511 nets routed again, estimated setup 0.032 ns, hold 0.076 ns, routed setup -0.142 ns at 8 endpoints, hold 0.076 ns, 51 data slew pins
    pass 2: 58 cells added or changed, 315 nets routed again, estimated setup 0.000 ns, hold 0.076 ns, routed setup -0.173 ns at 1 endpoints, hold 0.076 ns, 4 data slew pins
    pass 3: 13 cells added or changed, 80 nets routed again, estimated setup 0.036 ns, hold 0.076 ns, routed setup 0.005 ns at 0 endpoints, hold 0.076 ns, 0 data slew pins
    detailed router violations 0, antenna repair rounds 1, antenna nets 0

Own checks and sign-off
-----------------------

On the ECO's layout ``check-clock`` passes every item but the trunk layers,
45.5 um of trunk wire on Metal2 and Metal3 on 12 nets (insertion 2.303 ns and
skew 0.513 ns at slow, slew worst 0.297 ns of 0.4). ``check-topmetal2``,
``xcheck``, ``scan-shift-final`` and the self-tests pass. The sign-off
command with ``--record`` gave

::

    PASS  routing      6 of 6 items passed, 390 s
    PASS  lvs          11 of 11 items passed, 715 s
    PASS  drc          3 of 3 items passed, 6015 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_max_marker_to_hit_cycles: 317 (at most 14)
    SIGNOFF OPEN colyton_cpe (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

and ``runs/signoff.csv`` holds its figures. Lock was not applicable because
the clone stood where no lock folder lies beside it. ``make signoff`` failed
on ``check-clock`` alone, and built the hand-off views (31 files, none
missing), whose abstract self-test passed. The flow, ECO and sign-off took
3 hours 29 minutes.

The sign-off command read the testbench of 8022a8f, which has none of the
rate tests or ``tag_span``. The bench and gate-level runs were repeated on
the same layout with the testbench of 394a089 (``--only design,bench,gatesim``, its own output
folder): bench 16 of 16 and gate level 24 of 24 items passed.

A further sign-off run with ``--only slack,electrical,ir,power,clocks,antenna``
on the ECO's layout (its own output folder) gave setup +0.004881 ns and hold
+0.10693 ns, 34.69 mW, and IR drop 0.156% on VDD and 0.127% on VSS.
