S3: registered tag compares in the slot table
=============================================

With the prefetch reader's registered front in place (study S2), the worst
placed paths of the block ran from the lanes' S2 registers into the slot
table. S3 moves the tag compares of the slot match one cycle ahead, into
registers of the slot table, and counts each lane's pending markers in a
register at the lane. The slot match still answers every lane in the cycle
in which its word is in S2, and the bench logs are unchanged.

Cause
-----

``g_slot[s].tag_above`` is the name that synthesis gives to the tag register
of slot s+1, so these endpoints are the slot tags themselves. A slot tag loads
when the queue moves or when a slot opens at the tail, and the opening needs
the whole match. In one cycle the table compared each lane's ``s2_tag`` with
all twelve slot tags, reduced the 48 compares to ``match_any``, decided
``fresh`` and ``opener`` (with ``contested``, a compare of the lanes' tags
with each other), formed ``open_now`` and ``open_at`` and then drove the
select of 192 tag bits, 384 counter bits and their clock gates. The worst path
of S2 run 2 shows where the time went::

   u_lane0/u_front/s2_tag[11] -> u_slots/g_slot[8].tag_above[3]      -2.531
      0.713  s2_tag[11]/Q, 6 loads, 0.098 pF
      2.238  tag buffered inside the slot table
      3.388  16-bit compare with one slot tag
      5.452  12-input OR, match_any
      8.178  fresh, opener, open_now
     10.175  open_at and its buffers into the tag select, D

Depth is 22 cells. In the placements of this study lane 0's front end sits
about 450 um below the slot table (their cells centre at y = 310 to 370 um
and 786 to 806 um), and getting the tag there costs about 1.5 ns. The other
8 ns are logic inside the table, so the path failed on its depth and not on
the distance. ``open_count`` reaches the same endpoints through ``open`` and
``tail``, which qualify the compares and select the tail slot, so it shared
the logic of the compare and failed with it.

``latency_hold`` reads each lane's ``markers_pending``. The lane formed it
in the same cycle from its stage registers: the marker kind of both skid
entries, a select by ``skid_read_pointer`` and ``skid_count``, and a sum with
the markers in S1 and S2. In the slot table it is added to the cursor to give
the reach, and the four reaches are compared to find the lowest lane and how
many lanes share it. The skid decode and the three-input sum sat in front of
that compare tree and added the wire from the lane. The worst routed endpoint
left after the ECO on R2c, ``u_lane1/u_front/skid_entry0[95]`` to
``u_slots/latency_hold[3]`` at -0.974 ns, came from this.

Fix
---

A lane's S2 tag in the next cycle is either its present tag or, when S2
loads, its S1 tag. The lane now sends ``s1_valid``, ``s1_tag`` and
``s2_empty``, and the table takes the load as S1 valid with S2 empty or
leaving, from its own ``s2_advance``, so there is no round trip through the
lane. This is a superset of the lane's real load, which also needs the tag
rules to take the word. Where the rules drop it instead, S2 is empty in the
next cycle, and its compares are not read before S2 loads again. The table
compares every S1 tag with every slot tag and with the other lanes' S2 tags,
and registers for the next cycle:

- ``tag_equal``, the compare of each lane's S2 tag with each slot tag (48
  bits). A held word keeps its compares, a loaded word takes the S1 compares,
  a slot that opens takes each lane's compare with the opening tag, and a
  move of the queue takes the compares of the slot above, as the tags do.
- ``pair_equal``, the compare of the S2 tags of each pair of lanes (6 bits),
  which replaces the compares in ``contested``.

``tag_match`` is now ``open & tag_equal``, so the match, the opening decision
and the answers start from registers of the table and from ``s2_valid`` and
``s2_kind``. The compare trees lie between the S1 registers and the compare
registers, where only the load and open selects come late.

Each lane's ``at_tail`` (its cursor equal to ``open_count``), where the
opening decision starts, is a register as well. A lane that steps while a
slot opens stays at the tail, and one that steps from one short of it
reaches it.

The lane counts its pending markers in a 3-bit register: up on a marker
taken into the skid buffer, down on a marker dropped in S1 and on a marker
leaving S2. It holds the same value as the old sum in every cycle, so the
hold decision and the cycle behaviour are unchanged.

The changes are checked by assertions that the bench compiles only outside
sign-off. The slot table compares every registered compare with the tags it
stands for, for each open slot and each valid lane, and ``at_tail`` with the
cursor, and the lane compares its count with the sum over the stage
registers. In a copy of the RTL with
assertions on, each fired on a planted fault:

===============================================================  ===========  ===============================
Planted fault                                                    First run    Assertion
===============================================================  ===========  ===============================
load taken from ``s2_empty`` alone, without ``s2_advance``       workload     lanes 0 and 1 compare stale
pair compare of a load by the higher lane taken the wrong way    slots        lanes 0 and 2 compare stale
in a move, the compare of the slot itself kept                   slots        lane 3, slot 9 compare stale
case ``2'b11`` of the pair compare inverted (mutant 99)          workload     lanes 0 and 1 compare stale
marker count not lowered on a marker dropped in S1               errors       lane 2 count 2, stages 1
``at_tail`` taken from ``one_short`` on every step               independent  lane 1 tail flag differs
===============================================================  ===========  ===============================

The control mutant that survives is one of these: the case ``2'b11`` of the
pair compare inverted. The bench without assertions does not see it at the
ports. A wrong pair compare can cost an opening a cycle or let two different
new tags open together, and no run brought either out, but the assertion
catches it in the first run.

Results
-------

All figures are at the slow corner, aged, with ideal clocks and placement
parasitics, from ``make place NUM_CORES=4`` with the present flow in one
session. Before is the RTL without S3. Run 1 took the load from a lane
output that included the S1 tag rules, run 2 took it from ``s1_valid``, and
run 3 is the RTL as it stands, which adds the ``at_tail`` register. Failing
endpoints are counted once each, under the units where their worst path
starts and ends.

=========================================  ============  ============  ============  ============
Figure                                     Before        S3, run 1     S3, run 2     S3, run 3
=========================================  ============  ============  ============  ============
block synthesized, cells                   41,967        42,733        42,842        42,575
block synthesized, area (um2)              672,477       681,530       682,064       680,536
slot table synthesized, cells              5,805         6,637         6,649         6,668
lane front end synthesized, cells          2,662         2,580         2,602-2,605   2,563-2,600
placed cells                               56,563        57,687        57,830        57,128
utilization, core less keep-out            53.7%         54.1%         54.1%         53.9%
placed WNS (ns)                            -2.402        -1.421        -1.352        -1.775
placed TNS (ns)                            -742.03       -37.29        -94.99        -236.24
failing endpoints                          810           120           329           510
lanes into the slot table                  154, -1.153   2, -0.260     7, -0.362     1, -0.003
slot table into the lanes                  124, -2.060   4, -0.160     15, -0.341    0
lane to lane, through the table            47, -2.090    0             21, -0.818    0
inside the slot table                      420, -2.402   1, -0.094     191, -1.352   0
core registers into lanes and table        0             33, -0.465    0             414, -1.775
``latency_hold``, worst slack (ns)         -1.119        +0.204        +0.403        -0.003
=========================================  ============  ============  ============  ============

The other failing endpoints are the readers' paths into the merger, the
merger's own packing and the slot table's move into the merger, which were
there before as well (run 3: 26 at -0.649 ns, 57 at -0.721 ns and 10 at
-0.438 ns). Before S3 the worst path was ``u_slots/open_count[3]`` to
``u_slots/g_slot[2].tag_above[10]``, 25 cells and 10.04 ns, through the same
compare and opening logic as S2 run 2's worst path, and the worst
lane-to-table path was ``skid_read_pointer`` of lane 3 into
``latency_hold[3]`` at -1.119 ns.

Run 1's lane-to-table failures ran from ``s1_word`` through the tag rules of
lane 1 (``s1_take``, 30 cells and their buffers, 5.4 ns in the lane) into the
load select of ``tag_equal``, so the load now uses ``s1_valid``. Run 2's
worst paths stayed inside the table, 16 cells from ``open_count[0]`` through
the cursor compare of ``at_tail``, ``fresh``, ``opener``, ``open_now`` and
``open_at`` into the tag select (-1.352 ns). The same path was at -0.094 ns
in run 1, a spread of 1.26 ns between two syntheses whose only difference
was the load term, as seen in S2. Run 3 registers ``at_tail``, and nothing
inside the table fails.

The worst paths of run 3::

   u_config/access_request[1] -> u_slots/tag_equal[43]     -1.775
   u_config/access_request[1] -> u_slots/tag_equal[44]     -1.769
   u_config/access_request[1] -> u_slots/tag_equal[46]     -1.735
   u_config/access_request[1] -> u_slots/tag_equal[36]     -1.729
   u_config/access_request[1] -> u_slots/tag_equal[39]     -1.713

They start at the core registers (y = 284 um), pass lane 1's ``table_hold``
in its back end and its ``s2_valid`` in the front end (y = 539 um), and reach
the table at 1.90 ns. There the opening decision compares every lane's
``s2_valid`` with ``valid_before`` (an ``xnor2``, ``nand3`` and ``nor4`` of
small cells, to 3.83 ns), and ``opener``, ``open_now`` and the load select
end in ``tag_equal`` at 9.48 ns, 34 cells in all. The same path from the
core registers was at -0.465 ns in run 1 and did not fail in run 2, so it too
moves with the spread, but it is now the first that S3 leaves. Every
``latency_hold`` path now starts at a ``markers_pending`` register.

Verification
------------

===================================================  ================================================
Check                                                Result
===================================================  ================================================
bench, 12 runs                                       pass, 4.000 words a cycle, 13 cycles on the
                                                     workload, 3.873 on the independent run
bench logs against the RTL without S3                identical in all 12 runs apart from file paths
                                                     and run times
bench with assertions on (Verilator ``--assert``)    12 of 12 pass, no assertion fires
``make cases-check``                                 pass
``make xcheck``, ``make xcheck-selftest``            pass, 1,727 core cycles, and the bad copy fails
coverage                                             99.7% of lines (724 of 726), 99.0% of branches
                                                     (307 of 310)
mutants                                              29 of 30, and 19 of 20 control mutants
``make bench-slots``                                 pass at 12, 16 and 32 slots, with the latency
                                                     figures of the specification's table
===================================================  ================================================

All checks are of the RTL of run 3. The two lines that are not covered are
the tag-uniqueness loop of the slot table's own checks.

Cost
----

The block synthesizes to 42,575 cells against 41,967 without S3, and places
at 57,128 cells against 56,563. The slot table grows by 863 cells, mainly
the 70 compares of 16 bits and the 58 new registers, and each lane front end
loses 62 to 99. The merger moved from 5,217 to 5,479 cells in runs 1 and 2
with unchanged RTL.

What failed or went unchecked
-----------------------------

Placed setup still fails, at -1.352 to -1.775 ns over the three runs, which
is as wide as the spread between syntheses. The first failures left in run
3 come from the core registers' ``access_request`` through a lane's
``table_hold`` and ``s2_valid`` into the opening decision, and within the
table they pass the compare of ``s2_valid`` with ``valid_before``. Taking
that compare off the path, or the ``table_hold`` wire, was not tried, because
a registered hold would move the free table cycle. Run 3's
``latency_hold[3]`` misses by 3 ps. S3 was not taken through the clock tree
or routed, and sign-off's timing, gate simulation, equivalence and layout
checks were not run on it. The specification's list of internal interfaces
does not yet name ``s1_valid``, ``s1_tag`` and ``s2_empty``.
