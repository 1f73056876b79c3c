Colyton-CPE verification
========================

The directed run of the testbench (``test=directed``) plays the cases that
the reference model writes into ``tests/cases``. Each case starts from both
resets, loads its configuration and table entries over the ring, and sends
its stream words with the gaps that the model gave them. The testbench then
checks the events that leave (tag, final flags and each lane's hits in order)
and, where the case lists them, the registers against the model's files. Its
own scoreboard checks every beat as well.

Rate after a disturbance
------------------------

Two tests hold the sustained rate after a lane falls behind. ``test_lag``
runs in the slots run (``test=slots``). For each lane in turn, 30 events carry
16 clusters on that lane and 4 on each other lane, then 300 events carry 8 on
every lane, with every source offering a word each cycle and ``hit_ready``
high. The rate over the last 250 balanced events must be at least 4.0 words a
cycle (``lag_words_per_cycle``). Over the first balanced events the leading
lanes still wait for slots while the lagging lane's backlog leaves, so the
window starts later.

``test_disturb`` runs at the start of the backpressure run
(``test=backpressure``). It plays the rotated workload of 240 events twice
undisturbed, then once for each cycle 300 to 339 after its first word with
one of three disturbances in that cycle: a ring write to ``TABLE_0`` entry 7
timed so that ``clu0_ready`` is low in that cycle, ``hit_ready`` low, or one
source idle. The words a cycle from the cycle after the disturbance to the
workload's end cut must be at least 4.0 in each of the 121 runs
(``disturb_words_per_cycle``). At four of the moments the table access meets
a marker in lane 0's S2 and lowers no ready, and the test fails if more than
ten writes show no stall. The ring write is placed from the two clocks' real
times, and one offset is learnt from the first table run. Run after
``test_backpressure`` in the same simulation, the writes did not land on
their cycles, so ``test_disturb`` runs first.

Rate with varying loads
-----------------------

``test_loads`` runs at the start of the independent run
(``test=independent``). It sends 1,200 events with consecutive tags, each
lane carrying 0 to 16 clusters in each event (drawn independently) and then
its marker, with every source offering a word each cycle and ``hit_ready``
high. The rate is the number of words over the cycles from the first word
taken to the last beat sent (``loads_words_per_cycle``). It must be at least
98% of an allowance that the test computes from the same loads. In that
model each lane takes a word a cycle, and an event can open only when a
slot is free. An event's last beat leaves 11 cycles after its last word, or
later when the previous event's beats (one a cycle, up to four hits each)
are still leaving, and its slot frees in the next cycle. The allowance takes the output and the
readers as never limiting, so a shortfall shows where either does. It does
not credit the words that a skid buffer takes while its lane waits for a
slot, so a run can come out slightly above it. With 16-word prefetch
buffers the test gives 3.706 words a cycle against 3.859 (seed 1, 12 slots)
and fails.

Directed cases
--------------

``pair_new_tags`` checks the outcome that the interface gives for two lanes
that bring different new tags in one cycle. For each of the six pairs of
lanes, every lane first takes one event and its marker in the same cycles.
Then the two lanes of the pair alone send clusters of two later tags
(base + 2 and base + 3), each behind an implied marker, so both words load
S2 in the same cycle while the other lanes are idle. The older tag must open
first, the later word must close it with its own lane's flag, and the later
event opens after it. The bases are chosen so that the OR of the two tags is
a third tag. A wrong lane-pair compare in the slot table reports the two tags
as equal, and the slot then opens for both words at once with that third tag,
which shows at the hit port.

``tag_span`` keeps the open events apart by more than half the tag space,
with ``TAG_STEP`` at 32,767 and tags that wrap past 65,535. Lane 3 leaves
B+1000 open with one cluster while lanes 0 to 2 close B+1000 and B+15000 and
bring B+45000 and B+60000, which wait for the span of the open events. Lane 3
comes back with B+20000, which the others skipped, and later with the markers
of B+45000 and B+60000, and every lane ends with B+60001 to B+60004. Every
event must leave once and in slot order, B+1000 and B+15000 flagged for lane
3 and B+20000 for lanes 0 to 2, with no stale word on any lane. Before the
span limit the RTL let B+45000 and B+60000 leave twice.

Mutants
-------

The mutant that removes the reset of ``u_config.decode`` is not caught, and
no check drawn from the specification can catch it. That reset is the ring
reset as seen in ``core_clk``, not the core reset. Without it, a register
write or counter clear whose decode cycle is cut by a ring reset is still
carried out, so the mutant only moves by one ``core_clk`` cycle the point up
to which a ring reset drops the write. The Resets section of the
specification lets a ring reset during an access leave the old or the new
value, so both outcomes pass.
