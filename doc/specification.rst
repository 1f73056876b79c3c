Colyton-CPE specification
=========================

Colyton-CPE turns the cluster streams of four pixel modules into corrected hit
positions. Each module's stream feeds its own lane. A lane sums the 3x3 charge
window, classifies its shape, divides out the charge-weighted x and y fractions
and adds a correction read from the lane's own table. A reorder buffer collects
the hits by event, and a merger sends them out in tag order, packed up to four
hits a beat. The block is one flat level, ``colyton_cpe``, on IHP SG13G2 with
eight kit SRAMs, clocked by ``core_clk`` at 120 MHz. Configuration arrives over
the chip's register ring on ``ring_clk`` at 20 MHz.

What is seen at the ports and registers, with the outcome wherever requests
meet on one resource, is in the interface document. This document covers the
design itself: units, pipeline, rules, clocks, resets, modes and floorplan.

Units
-----

=====================  ===========================  ======  =====================================================
Instance               Module                       Copies  Contents
=====================  ===========================  ======  =====================================================
``u_lane0..3``         ``cpe_lane``                 4       front end ``u_front`` (S0 to S2), back end ``u_back``
                                                            (S3 to S6), two dividers
``u_table0..3``        ``cpe_table_sram``           4       RM_IHPSG13_1P_512x32_c2_bm_bist, falling-edge clock,
                                                            read capture and retiming
``u_bank0..3``         ``cpe_bank_sram``            4       RM_IHPSG13_2P_512x32_c2_bm_bist, port A writes,
                                                            port B reads
``u_slots``            ``cpe_slot_table``           1       ``SLOTS`` open events, one-cycle match for four lanes
``u_prefetch0..3``     ``cpe_prefetch``             4       port B reader and 24-word prefetch buffer
``u_merger``           ``cpe_merger``               1       head event tracking, beat packing, output skid buffer
``u_config``           ``cpe_config``               1       core registers, counters, table access, core side of
                                                            the ring handshake
``u_ring``             ``cpe_ring_node``            1       ring frame shifter on ``ring_clk``
=====================  ===========================  ======  =====================================================

The wrappers ``cpe_sync`` (two-flop synchronizer), ``cpe_reset_sync``
(asynchronous assertion, two-flop release, ``test_mode`` bypass) and
``cpe_clock_gate`` (``sg13g2_slgcp_1`` with ``scan_en`` on its test enable)
stand wherever the units need them.

Word formats
------------

A cluster stream word is 96 bits wide. Bit 95 is the most significant.

==========  ========  ==============================================================
Bits        Field     Meaning
==========  ========  ==============================================================
95:94       kind      01 cluster, 10 end-of-event marker, 00 and 11 format errors
93:78       tag       event tag
77:72       reserved  must be zero, else the word is a format error
71:63       row       seed row, 0 to 511
62:54       col       seed column, 0 to 511
53:0        charge    nine 6-bit charges, row by row, charge ``q[k]`` in bits
                      ``53-6k`` down to ``48-6k``
==========  ========  ==============================================================

The charge index is ``k = 3*(dr+1) + (dc+1)`` for row offset ``dr`` and
column offset ``dc`` from -1 to +1, so ``q[4]`` is the seed, ``q[0]`` lies at
row-1 and column-1 and ``q[8]`` at row+1 and column+1. For a marker, only kind
and tag are read, and the other bits are ignored (reserved bits included).

A hit word is 32 bits wide:

==========  ========  ==============================================================
Bits        Field     Meaning
==========  ========  ==============================================================
31:30       module    lane number, 0 to 3
29:28       error     error code, 3 for a clipped position or a zero-charge window
27:14       x         column position in 1/32 pixel, 0 to 16383
13:0        y         row position in 1/32 pixel, 0 to 16383
==========  ========  ==============================================================

A correction table entry is 32 bits wide:

==========  ==========  ============================================================
Bits        Field       Meaning
==========  ==========  ============================================================
31:30       error       error code for hits of this class and bin
29:15       x_offset    signed, 1/32 pixel
14:0        y_offset    signed, 1/32 pixel
==========  ==========  ============================================================

Lane computation
----------------

For a cluster with charges ``q[k]`` the lane computes:

- the charge sum ``Q``, the sum of all nine charges (0 to 567);
- the column difference ``Dx``, right column minus left column
  (``q[2]+q[5]+q[8] - q[0]-q[3]-q[6]``), and the row difference ``Dy``, lower
  row minus upper row (``q[6]+q[7]+q[8] - q[0]-q[1]-q[2]``), each -189 to +189;
- the fractions ``fx = sign(Dx) * floor(32*|Dx| / Q)`` and likewise ``fy``,
  each -32 to +32, and both zero when ``Q`` is zero;
- the threshold mask ``m[k] = q[k] > THRESHOLD``;
- the shape class, 5 bits, ``{width, height, m[4]}``, where ``width`` is the
  number of columns (0 to 3) and ``height`` the number of rows that hold a set
  mask bit;
- the position bin, 4 bits, ``{row[8:7], col[8:7]}``;
- the table address ``{class, bin}``, 9 bits.

The table entry at that address gives ``x_offset``, ``y_offset`` and
``error``. When the correction enable in CONTROL is clear the offsets and the
table's error code are taken as zero. The position is then

- ``x = 32*col + fx + x_offset``,
- ``y = 32*row + fy + y_offset``,

each saturated to 0 to 16383. The error code is 3 when either coordinate was
saturated or ``Q`` is zero, and otherwise the table's code. The module field
is the lane number.

Example: a cluster at row 100, column 200 with charges 10 to the left of the
seed, 40 on the seed and 20 to the right (all other charges zero) has
``Q = 70`` and ``Dx = 10``, so ``fx = floor(320/70) = 4``. With a threshold of
4 every one of the three charges is over it, so ``width = 3``,
``height = 1`` and the class is ``{2'd3, 2'd1, 1'b1} = 5'b11011``. The bin is
``{2'b00, 2'b01}``. With a zero table entry the hit reads
``x = 6404, y = 3200`` and error 0.

Lane pipeline
-------------

===========  ==============================================================================
Stage        Work
===========  ==============================================================================
S0           two-entry skid buffer, so ``cluN_ready`` comes from a register
S1           format check, tag rules, ``Q``, ``Dx``, ``Dy``, threshold mask, class and bin
S2           slot match in the slot table, bank space check, divider step 1, table address
             registered into S3
S3           table read on the falling edge, divider step 2
S4           table data captured on the next falling edge, divider step 3
S5           table data retimed to the rising edge, position sums, saturation, error code
S6           bank write at the lane's write pointer, committed pointer sent on
===========  ==============================================================================

Each divider is a restoring divider of ``32*|D|`` by ``Q`` that gives two
quotient bits a stage, six bits in all, and applies the sign at the end.
Stages S3 to S6 never stall. Apart from the one cycle that an implied marker
token takes ahead of its word in S1, every stall of a lane happens in S2, so a
word that leaves S2 reaches S6 exactly four cycles later. The front end (S0 to S2)
sits at the west edge in the band of its stream, and the back end (S3 to S6)
sits in the channel beside the lane's table and bank pins.

End-of-event markers travel down the lane as tokens behind their event's
clusters. The slot table closes the lane's share of the event when the marker
passes S2, and the merger sends the event's last beat only when every counted
hit has been written and has reached its prefetch buffer. A token takes no
table read and no bank write.

Tag rules
---------

Tags rise from event to event on every stream and are compared modulo
2^16. Tag ``b`` is later than tag ``a`` when ``(b - a) mod 2^16`` lies in
1 to 32,767, and older when it lies in 32,768 to 65,535. Each lane keeps the
tag of its current event, whether it has taken that event's marker, and a
pending jump tag. S1 applies these rules in order to every word:

1. A word of kind 00 or 11, or a cluster with nonzero reserved bits, is a
   format error. It is dropped and counted, and the lane state does not
   change. A marker of kind 11 is therefore lost, and its event is closed
   later by an implied marker.
2. The first word after a core reset is taken whatever its tag, and an
   implied marker token enters S2 one cycle ahead of it, so an event that
   another lane opened before this lane's first word can still complete.
3. A word with the current tag is taken, unless the lane has already taken
   the marker of that tag. Such a late word is dropped and counted as stale,
   so a repeated marker or a cluster whose tag was corrupted to the previous
   one cannot shift hits between events.
4. A word that is later by at most ``TAG_STEP`` (a register, default 64) is
   taken and becomes the lane's current event. If the lane has not taken the
   marker of its previous event, or the step is more than one, an implied
   marker token enters S2 one cycle ahead of the word. In the slot table it
   closes the lane's share of every open event older than the new tag and
   flags each of them as missing this lane's marker, except where the new
   tag falls between open tags and matches no slot: then the token closes
   nothing, and the lane's next word closes the older slots (see Slot
   table). Until that word comes, an idle lane keeps those events open.
5. A word that is later by more than ``TAG_STEP`` is dropped and counted as a
   tag jump, and its tag is kept as the pending jump. If the next word on the
   same stream carries the pending tag, or a tag later than it by at most
   ``TAG_STEP``, the jump is confirmed and that word is taken with an implied
   marker. A far word that does not confirm the jump replaces it, and any
   other word clears it and is judged by rules 3, 4 and 6. One corrupted tag
   therefore costs the word that carried it, with two exceptions: a lane's
   first word after a core reset, and a marker that is its lane's only word
   of an event. If that lane then opens a later event before any lane has
   opened the lost one, the lost event's words are stale on every lane.
6. A word with an older tag is dropped and counted as stale, even where its
   tag would confirm a pending jump.

A format error leaves the pending jump in place, so the word after it can
still confirm the jump. An implied marker token carries the tag of the word that caused it. A
``TAG_STEP`` above 32,767 acts as 32,767, and a ``TAG_STEP`` of zero makes every
later tag a jump that needs confirmation. The STALE counter counts stale words
and tag jumps alike.

The implied marker travels ahead of its word through S2. When the word must
wait in S2 for a free slot, the token has already passed, so the event that
holds the slots can complete and free one. Without this a lane that comes
back with a much later tag while all slots are held would wait for a slot
that only its own implied marker can free.

Slot table
----------

Events are kept in a queue of ``SLOTS`` slots (12) in the order in which they
open, which is tag order, the oldest in slot 0. Each slot holds its tag and,
for each lane, an 8-bit hit counter and a flag for an incomplete share
(missing marker or truncation). A lane closes slots in queue order, so a
cursor on the first slot that it has not closed takes the place of closed
and done flags, and a slot is done for a lane once the lane has closed it.

In S2 all four lanes present their word's tag in the same cycle, and the slot
table answers each lane in that cycle:

- A cluster whose tag matches the slot at its lane's cursor increments its
  lane's counter in that slot. Each counter has one writer, so lanes never
  collide on a counter. A lane's 256th and later clusters of one event are
  dropped and counted, and the slot's flag for the lane is set.
- A marker whose tag matches the slot at the cursor closes it and moves the
  cursor on.
- A word or token whose tag matches a slot beyond the lane's cursor, or is
  later than every open tag while the lane still has an open slot, closes
  the slot at the cursor with its missing-marker flag and waits, one slot a
  cycle. A word or token that matches no slot while its lane still has an
  open slot waits one cycle for the compare with the newest tag, which is
  registered. A token whose tag matches the slot at the cursor or lies
  between open tags then leaves and closes nothing, and the lane's next word
  that matches or is new closes the older slots, one a cycle.
- A word whose tag matches no slot and whose lane has closed every open slot
  opens one at the tail, once its tag is later than the newest event that
  has left (see Span of the open events). A marker that opens a slot also
  closes its lane's share of it. Lanes that bring the same new tag share
  that one new slot. When another lane at the tail holds a different new
  tag, no slot opens in that cycle, and in the next cycle the oldest of the
  new tags opens. When no slot is free, or the tag lies too far on, the word
  waits in S2, and the lane's skid buffer lowers ``cluN_ready``. A token at
  the tail leaves and closes nothing.
- Any other word is stale. It is dropped and counted.

Span of the open events
~~~~~~~~~~~~~~~~~~~~~~~

Tags are compared modulo 2^16, which orders two tags correctly only while
they lie less than half the tag space (32,768) apart. Each stream steps by at
most 32,767 from word to word, but nothing in the streams limits how far
apart the open events lie, so the slot table limits it. A new slot opens only
for a tag later than the newest event that has left, or, before the first
event leaves after a core reset, than the first slot opened since. A word at
the tail whose tag lies further on waits in S2 until enough older events have
left. The compare is registered a cycle ahead, so such a word can wait a cycle
longer than it needs.

Every open tag therefore lies within 32,767 of the newest event that has
left, the open tags are distinct, and each one is later than the one before
it. A lane that still has an open slot has closed the events before its
cursor, and its next word lies within 32,767 after its last one, so that word
lies within half the tag space of the newest tag, and the one compare with
the newest tag places it correctly. A lane that has closed every open slot
has passed the newest event in its own stream, so its word that matches no
slot is later than the newest tag. The slot table's simulation checks
assert at every opening that the new tag is later than the newest, and in
every cycle that every open tag is later than the newest event that has left.

When the streams themselves move far apart, for example when a lane lags
with an event open while the others run more than 32,767 tags ahead, the
leading lanes stop at the first tag beyond the limit until the lagging lane
closes the events that hold it, so that events leave in turn. Events still
leave once each, in the order in which their slots opened. For example, with
``TAG_STEP`` at 32,767, events B+1000 and B+15000 are open, and lane 3 has
sent one cluster of B+1000 and nothing more. Lanes 0 to 2 then bring the
marker of B+45000, which waits. When lane 3 brings a cluster and the marker
of B+20000, its implied marker closes B+1000 and B+15000 with lane 3's flag,
and both events leave. B+20000 and B+45000 then open in that order, and B+20000
leaves flagged as missing lanes 0 to 2.

After a core reset each lane's first word is taken whatever its tag (rule 2),
and the first words of different lanes are ordered only by the modulo
compare. From there the slot rules and the span limit decide as at any other
time. A lane's words that lie before the open events are stale, and an event
stays open until every lane has closed it, so the first tags may lie any
distance apart. When three or more new tags at the tail order in a circle, the
lowest lane opens alone.

A lane that skips tags and runs ahead can open a later event before the other
lanes open the skipped ones. Their words for those events are then stale and
are dropped, because the queue keeps tag order. Streams that send a marker for
every event never meet this.

A cluster also needs room in its lane's bank. The lane counts the entries
that are written or in flight and not yet read out by the prefetch reader,
and a cluster waits in S2 while that count is 512.

An event is complete when every lane has closed it in S2. The merger then
sends its remaining hits as they reach the prefetch buffers, which is after
S6 has written them, and removes the event. A pop from the merger is
registered in the slot table, which moves its slots a cycle later and shows
head and next as after the move.

The two Murphi models of the reorder buffer describe the slot table as
built, with the registered compare with the newest tag and the span limit,
at two lanes and two slots. In the message model every lane step, table
answer and merger step happens on its own in any order. The pipeline model
steps S0 to the merger one cycle at a time, with both lanes at the table in
the same cycle, and also runs at three slots. They check that each lane
writes only its own counter at its cursor, that every counted hit leaves
exactly once with its event, that events leave in tag order, that every open
tag stays later than the newest event that has left, and that the block
never deadlocks. With 16 tags the span limit never holds a word back at this
size, so two further runs with 6 tags check it, and both fail the span check
when the limit is removed. The models found the confirmation rule of rule 5.
Without it, a lane that skips tags drops every later word and never closes
its slots. They leave out the third and fourth lanes, more than one fault
per run, the merger's registered head copy, the output skid buffer and
truncation (see the models' README).

Latency
~~~~~~~

The first beat of an event should leave within 14 cycles of its last end
marker's transfer while ``hit_ready`` stays high. With nothing ahead the
first beat leaves at cycle 11 (see the latency table under Banks, prefetch
and merger). The hits of older events leave first, so an event also waits for
whatever the events ahead of it still have to send.

The block has no latency hold. A hold has to act on the lane that can bring
an event's last marker, which is the lane that every other lane's events wait
for. A lane held back after it loses a cycle to a table access, a low
``hit_ready`` or an idle source never catches up, and the sustained rate is
a requirement. ``cluN_ready`` therefore depends only on the lane's own skid
buffer, and the bound is met on the rotated workload (13 cycles) but not
guaranteed.

The testbench measures every event whose interval from the word that closed
it last (a marker, or the word whose tag implied one) to its first beat saw
``hit_ready`` high, lists each miss and reports the worst as
``marker_to_hit_cycles``. With ``SLOTS`` = 12 the runs over 14 cycles are
(bench of commit 98a7c17):

====================================================================  ======  ======
Run or case                                                           Worst   Misses
====================================================================  ======  ======
``test=ring``: lanes close events after ``hit_ready`` returns,        317     2
behind the hits queued while it was low
``test=directed``, ``tag_span``: B+60000 waits for the span of        264
the open events while lane 3 lags
``test=independent``, ``test_loads``: complete events queue for the   67      628
output while the lanes run at the rate that the slots allow
``test=random +seed=2``                                               61      3
``test=random +seed=1``                                               42      3
``test=directed``, ``latency_lag_marker``: a lane returns with the    37
marker of the twelfth held event first
``test=directed``, ``latency_format_errors``: a lagging lane's        35
markers followed by format errors carrying the same tag
``test=slots``: events held for a lagging lane, closed by its         35      9
implied marker, then the lagging lane of ``test_lag``
``test=directed``, ``latency_backlog``: lanes close together behind   25
a backlog
``test=directed``, ``case4_slots_full``                               18
====================================================================  ======  ======

The directed run has 31 misses in all, and the bench 676. In ``test_loads``
the lanes bring words about as fast as the output sends beats, so complete
events queue for the output until every slot is held, and a lane then waits
for a slot. The rotated workload
stays at 13 cycles, the backpressure run at 14, and the error and reset runs
within 13. With 16 slots the independent run reaches 91 cycles (759
misses), the slots run 35 and the random runs 62. With 32 slots they reach
148 (1,106 misses), 46 and 39. Every run passes its functional checks at 12,
16 and 32 slots (``make bench-slots``).

Why the bound cannot hold at 4.0 words a cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No hold can give both the bound for every stream and 4.0 words a cycle on
the rotated workload. At 4.0 words a cycle every ``cluN_ready`` is high in
every cycle of that run, and a ready decided before a word arrives cannot
depend on it. Take the run up to the cycle in which lanes 0 to 2 send the
marker of event 4g+2 (cycle 30 of a group). If they send the marker of event
4g+3 in the next cycle, with lane 3 doing the same, event 4g+3 is complete at
once. The last hit of event 4g is taken at cycle 19 and, by the latency
table, its beat leaves at cycle 31 at the earliest. Events 4g+1 and 4g+2
carry 64 hits, which need 16 beats after it, so the first beat of event 4g+3
leaves at cycle 48 at the earliest, 17 cycles after its last marker, whatever
the hold does. A stimulus with this stream measures exactly 17 cycles.

A hold derived to guarantee the bound was simulated against the testbench
outside the RTL (run L1), and its derivation misses one case, a backlog left
in a bank while ``hit_ready`` was low. With a budget of 14 cycles it kept every
event within 12 cycles, at 1.294 words a cycle on the rotated workload and
1.559 with independent counts. An implied marker lets a lane with one event
still open close every later event in one cycle, so such a hold lets the other
lanes run only a few beats ahead of any lane that has not closed its event.

Banks, prefetch and merger
--------------------------

Each bank is a circular buffer of its lane's hits. S6 writes the hit through
port A at the lane's write pointer and then advances the committed write
pointer. The prefetch reader reads port B one word a cycle, only at entries
below the committed pointer, so it never reads an entry before or while it is
written. The kit SRAM has no collision handling, so this rule is the only
protection, and the testbench asserts it.

Each prefetch buffer holds 24 words and reads ahead across event boundaries. A
reader takes one word a cycle from its bank, while the merger can take four a
cycle from one lane, so the buffers carry the difference. While the merger
serves the head event from other lanes, a lane's buffer fills with hits of
later events, and a full buffer stops its reader although the bank holds more.
When those events become the head, their hits then come one a cycle and leave
in beats of one hit. The 24 words keep the readers up while each lane
carries 0 to 16 clusters an event, drawn independently for every lane and
event. On such loads (``test_loads``, seeds 1 to 4), 24 words give 98.8 to
99.6% of the rate that the loads and the slots allow at 12 slots (3.820 to
3.871 words a cycle) and 98.7 to 100% at 32, where 16 words gave 96.0% (seed
1, 12 slots). On these loads twenty words still let the output set the
rate at 32 slots, and 32 words gave about the rate of 24 with a shorter
queue, for about 80,000 um2 more synthesized area over the four readers (run
W1). With wider loads the output sets the rate. With 0 to 32 clusters a lane
it sends 3.46 to 3.50 words a cycle at 12 and at 32 slots, where the loads
and the slots allow 3.79 to 3.94, and with 0 to 24 it sends 3.62 to 3.69
(run W2, seeds 1 to 4). The rotated workload, with one lane carrying 20 of
an event's 32 hits, needs 16.

The 24 words are a store of 20 entries, written in arrival order (entry n in
row n / 4 and column n mod 4), and a front of one register per column that
holds the column's oldest word. When the merger takes a front word, its
register loads the next word of the column, one row further on in the store,
or the word arriving from the bank. A word four or more places behind the
oldest is never overwritten, because the buffer never holds more than 24
words, so that next word is always in the store. The loaded word does not
depend on the merger's take, which arrives late in the cycle, so the take
only enables the four loads. The merger sees the front in age order through
one AND-OR selected by a registered one-hot copy of the oldest word's column.
In run R2c, whose reader selected the four oldest of 16 stored words by its
head pointer, that select and the merger's packing behind it gave the worst
routed paths (``u_prefetch0/head[0]`` to ``u_merger/hit_data[105]``,
-1.680 ns at the slow corner, aged); study S2 places this form with no
reader-to-merger path failing.

The merger keeps a registered copy of the head slot and the next one, so an
event switch costs no cycle. An entry of lane L's buffer belongs to the head
event while fewer than the head's lane-L counter have been taken, because a
hit is counted in S2 before it is written in S6. Each beat carries one to four
hits of the head event, from any lanes, packed into words 0 upwards, with
``hit_mask`` marking the filled words. Within an event, hits of one lane keep
their order, and the interleaving between lanes is free. A beat can leave as
soon as its hits reach the buffers. Only the beat that carries ``hit_last``
waits until the event is complete. An event without hits leaves as one beat
with an empty mask and both ``hit_first`` and ``hit_last`` set. Every beat of
an event carries its tag in ``hit_tag``. ``hit_flags`` bit L is set when lane
L's marker was implied or its hits were truncated. A beat that leaves before
the event is complete carries the flags known when it leaves, so the beat with
``hit_last`` carries the event's final flags, and a flag never clears between
beats of one event.

================================================  ==============================================
From the last end marker's transfer (cycle 0)     Cycle
================================================  ==============================================
marker in S0                                      1
marker in S2, slot closed                         3
head complete, head state next to merger          4 to 5
last beat (or first, if none has left) valid      11 (6 when the event's hits are already in the
                                                  prefetch buffers or it has none)
================================================  ==============================================

The last beat waits for the event's last hits to pass S6 and reach the
prefetch buffers, which sets cycle 11.

While the head event is incomplete the merger keeps back one counted hit, so
that only an event without hits leaves an empty beat. Each beat starts at the
lane that had the most hits of the head left two cycles before and goes on in
cyclic lane order, which keeps the busiest lane's buffer draining. The start
lane only changes the interleaving of lanes, so its counts may be a cycle old. The
prefetch reader passes a word that arrives from the bank straight to the
merger when fewer than four words are stored, so a hit written in S6 in cycle
c can leave the buffer in cycle c+4.

The output can send four hits a cycle, more than the streams bring on
average. With 0 to 16 clusters a lane an event it does not limit the rate,
although complete events can queue for it for a while (see Latency). With
wider loads it sets the rate, as given above.

Configuration ring
------------------

The chip's register ring is 8 bits wide with a valid flag. Each node passes
every byte on one ``ring_clk`` cycle later. A frame is eight consecutive valid
bytes, and frames are separated by at least one cycle with ``ring_in_valid``
low. A frame starts with the first valid byte after a cycle with ``ring_in_valid``
low, and bytes after the eighth pass unchanged. A frame cut short by a low
valid does nothing. If it was cut after its command byte it leaves with its
status already written and, if it was accepted, with the read-data bytes that
it reached.

=====  ===================================================================
Byte   Contents
=====  ===================================================================
0      node number
1      command: bits 1:0 operation (00 fetch, 01 write, 10 read, 11 refused
       as unknown), bits 7:6 status (00 as sent by the master, 01 accepted,
       10 refused)
2, 3   address, most significant byte first
4..7   data, most significant byte first
=====  ===================================================================

The node number of this block is the parameter ``NODE`` (default 8'h01). A
frame for another node, or one whose status is not 00, passes unchanged. The
node decides on byte 1 and writes the status into the command byte as it
passes. It refuses the frame when the core is in reset (as seen through a
synchronizer), when the handshake of an earlier access has not returned to
idle, or when the operation is 11. An accepted frame leaves with the read-data
register in its data bytes, so a read is split: the read frame starts the
access and the next accepted frame to the node carries the value out. A fetch
frame does nothing else, and the refusal rules apply to it too. A write leaves
the read-data register unchanged, and a ring reset clears it to zero. The ring
master retries a refused frame.

An accepted write or read raises a request to the core after byte 7. The
request crosses to ``core_clk`` through a four-phase handshake with two-flop
synchronizers. The address, data, command and read-data holding registers
have no reset. Each is loaded only while its own side's level is low, and is
copied by the other side in the cycle that side first sees the synchronized
level high, so a reset of either side cannot corrupt a transfer.

Register map
------------

Registers are 32 bits wide and addressed by word.

==============  ===========  =====  ===============================================================
Address         Name         Type   Contents
==============  ===========  =====  ===============================================================
16'h0000        ID           RO     32'h4350_4531
16'h0001        CONTROL      RW     bit 0 correction enable (reset 1)
16'h0002        THRESHOLD    RW     bits 5:0 pixel threshold for the shape class (reset 4)
16'h0003        TAG_STEP     RW     bits 15:0 largest forward tag step taken at once (reset 64)
16'h0004        STATUS       RO     bits 5:0 open slots, bit 8 core in reset
16'h0010+4L     FORMAT_L     RC     bits 15:0 format errors of lane L, saturating
16'h0011+4L     STALE_L      RC     bits 15:0 stale words and tag jumps dropped on lane L, saturating
16'h0012+4L     TRUNC_L      RC     bits 15:0 clusters dropped by truncation on lane L, saturating
16'h0013+4L     IMPLIED_L    RC     bits 15:0 implied markers on lane L, saturating
16'h1000+512L   TABLE_L      RW     512 entries of lane L's correction table
+entry
==============  ===========  =====  ===============================================================

RC counters are cleared by any write, and a drop in the cycle of the clearing
write is counted after the clear. An event counts among the open slots of
STATUS until the merger has formed its last beat, which may still wait for
``hit_ready``. Fields narrower than 32 bits ignore the upper write-data bits
and read them as zero. STATUS bit 8 reads 1 only when a read
accepted before a core reset is executed during it. Unmapped addresses read as zero and
ignore writes. CONTROL, THRESHOLD, TAG_STEP and the counters are reset only
when both resets are asserted together, so a reset of either domain alone
keeps them, as it keeps the tables.

Table access
------------

A table write or read from the ring uses the lane's SRAM in a cycle in which
the lane's read stage (S3) carries no cluster. While the lane streams, S2
holds for one cycle to make that free cycle, which can lower ``cluN_ready``
for one cycle. While the lane is stalled in S2 its read stage is empty, so the
access never waits on ``hit_ready`` or on a full bank. An access that is
pending during a core reset waits until the reset ends and then completes, and
one cut off by the reset after its grant is granted again, so a write lands
once. From the request of the core registers, a table write takes two cycles
and a read four cycles, and each uses the SRAM for one cycle. A ring access to
a table entry that a cluster reads in the same cycle cannot occur, because the
two never share a cycle of the SRAM port. A cluster that follows a table write
reads the new entry when its S3 cycle comes after the write's.

Clocks
------

===========  ============  =================================================================
Clock        Period        Sinks
===========  ============  =================================================================
core_clk     8.333 ns      lanes, slot table, prefetch, merger, core registers; every SRAM and
                           its capture registers on the falling edge
ring_clk     50 ns         ring node only, asynchronous to ``core_clk``
===========  ============  =================================================================

Every SRAM is clocked on the falling edge of ``core_clk`` through an
``sg13g2_inv_4`` in its wrapper. The kit SRAMs need up to 1.4 ns of hold on
their inputs, which the half period gives without hold buffers. Their read
data is valid from 7.5 ns after the SRAM clock at the slow corner, aged with
OCV, until 2.2 ns after the next SRAM clock at the fast corner with OCV. The only
capture edge inside that window at every corner is the falling edge one period
later, so each wrapper captures DOUT in registers at the pins on its inverted
clock and hands the word to the rising edge half a period later. A read
request presented in cycle k gives data in cycle k+2. This leaves about
0.45 ns (bank) and 0.64 ns (table) at the slow corner for wire and local
skew.

The clock tree must keep the skew within 0.6 ns and the insertion delay
within 2.7 ns over every register and SRAM clock pin of a clock, at each
corner, and the slew within 0.4 ns at every pin of the tree. For the
falling-edge sinks the arrival is counted from the falling edge.

Clock tree
~~~~~~~~~~

``core_clk`` enters on the south edge below the 40 um gap between the table
and bank columns (x = 966 um). From there a vertical Metal4 run in the gap
reaches both channels without crossing a macro, and the west column and the
merger are about as far on either side. The upper part of the tree is built
by our own script before the tool's tree, and is the same three stages of
``sg13g2_buf_16`` for every sink:

=========  ======  ===================================================================
Stage      Count   Place and load
=========  ======  ===================================================================
root       2       at the pin, one for the south and one for the north half
branch     4       at the mean position of its taps, one for each quarter of the block
tap        9       at the mean position of its sinks, one for each region below
=========  ======  ===================================================================

The regions are the south and north halves of the west column (lane front
ends, slot table, core registers), the west and east halves of channel A and
of channel B (lane back ends and SRAM interface registers), the east column
(the merger and the prefetch readers), and the SRAM clock inverters of each
channel. Every trunk net (a clock net that drives
only clock buffers and inverters) takes the long-life rule of double width
and double spacing and is routed on Metal4 and Metal5 only. A net into a
clock gate's clock pin is a leaf, as in the long-life set-up. The longest
trunk nets are the north root's, about 2 mm from the pin to the north
branches.

Below each tap the tool builds its tree with clusters of at most eight sinks,
and a tree behind every clock gate, so each gate drives exactly one buffer.
In each SRAM wrapper the clock inverter drives the SRAM and one buffer, and
the 32 read capture registers hang on a small tree behind that buffer. The
balancing step below pads the SRAM's branch as well, so a bank's capture
registers are clocked within 0.14 ns of their SRAM, earlier or later, and a
table's 0.17 to 0.41 ns after it (late arrivals at the slow corner, run R19).

Given a list of nets, the tool does not balance a gated branch against the
registers next to it, and a gate with its own tree is about 0.7 ns later than
the registers on the same tap. A balancing step after the tree measures each
sink's latency at the slow corner and walks down from the taps. A branch whose
latest sink is more than 0.1 ns ahead of the block's latest register gets a
chain of buffers in front of it, one for about 0.13 ns, and is not entered
further. SRAM clock pins are aimed 0.25 ns ahead of that register, so the
read keeps the lead that the capture registers' own buffer gives it. Balanced
like any other sink, the SRAM pins of run R6 came 0.6 ns after their capture
registers and the reads missed by 0.18 ns, while the SRAM inputs kept 1.5 ns
of slack. A lead of 0.4 ns gave 0.68 ns of skew (run CK1), since the skew
limit counts the SRAM pins as well. The first buffer of a chain is a ``sg13g2_buf_8`` and the rest are
``sg13g2_buf_4``, because the first one takes the branch's own wire, and a
``sg13g2_buf_4`` input carries only about 150 um of double-width Metal4 under
the kit's antenna ratio. Two passes take up the error of the first delay
estimate. ``ring_clk`` is balanced the same way from its port.

The same step splits clock nets in two ways before it measures. A net with
more than eight loads is split into groups of eight, each behind a buffer,
since the tool's root buffer on a gated clock of 96 registers drives 16. A
net that reaches registers or clock gates over more than 400 um (half the
perimeter of its pins' box) is split by position into groups no wider than
that. Its buffer moves to one group and a copy of it, fed from the net above,
drives each other group, so no register gains a stage and the long wire moves
up to the trunk. The tool's H-tree stops at eight sinks a branch however far
apart they are, and the 32 registers behind one ``u_config`` gate lie along
1.5 mm of the south edge: in run R2c one such leaf was 960 um across and gave
the three register clock pins over 150 ps at the typical corner. The
``core_clk`` port net is marked as a clock before the trunk is built, so it
takes the trunk's rule and layers.

The tree's figures at placement (run CT5, the placed database of run R1,
slow corner aged, wire estimated as Metal4):

==============================  ==============  ========
Figure                          Value           Limit
==============================  ==============  ========
insertion delay, latest sink    2.32 ns         2.7 ns
skew                            0.30 ns         0.6 ns
padding buffers                 396
``ring_clk`` skew               0.17 ns         0.6 ns
==============================  ==============  ========

With the platform's clock wire estimate (2.5 ohm/um, eight to ten times a
trunk at double width) the same tree reads 2.75 ns and 0.56 ns. These
figures are from before the aging derate was applied to clock cells as well,
which adds about 7% to the insertion delay. On run R1 that
estimate read 0.40 ns more insertion delay than the routed and extracted
tree, so the routed figures are the ones that count.

Routed and extracted in run R2c, with clock cells aged: 2.575 ns insertion
and 0.529 ns skew at the slow corner, 1.139 ns and 0.226 ns at the fast
corner, ``ring_clk`` skew 0.311 ns, no tree pin over 0.4 ns (worst 0.263 ns),
and 622 padding buffers. Three register clock pins reach 181 ps at the
typical corner against sign-off's 150 ps, and 4,466 um of trunk wire lies on
Metal2 and Metal3, mostly on the short nets below the clock gates. With the
splitting by position and the ``sg13g2_buf_8`` padding (run CT6, R2c's
placement to global route) the worst register clock pin reads 93.8 ps at the
slow corner against 164.5 ps for R2c at the same stage, and skew 0.354 ns
against 0.557 ns. The global router keeps every trunk net on Metal4 and
Metal5 away from its pins' routing cells, so the wire on Metal2 and Metal3
comes from the detailed router, which joins nearby pins on the lower layers
and steps down where a Metal5 power strap blocks its way.

The trunks are therefore routed on their own before any other net. Between
global and detailed routing, ``flow/route_clock_first.tcl`` closes Metal2 and
Metal3 by obstructions over the whole core except a window of 1.0 um round
each trunk pin, holds every other net out of the run (guides set aside, a
FIXED copy of one pin shape), routes the nets with the trunk rule, and writes
the global route database back with their wires and everything else as it
was. Where the windows of two different trunk nets would touch, both are cut
halfway between the pins and a strip of obstruction 0.1 um wide is left
between them, so that a trunk reaches Metal2 and Metal3 only round its own
pins. Without the cut a trunk ran through its neighbours' windows (455.0 um
on 194 nets, run CT7c). The detailed routing of the other nets then holds
the trunk wires as FIXED wiring, with patches over the double-width segments
widened by 0.21 um, and puts them back as drawn. On R12's global route this
left 42.6 um of trunk wire below Metal4 beyond pin access on 16 nets,
against 3,905.6 um on 624 without it, with insertion delay and skew within
2 ps of R12's (run CT8d, routed database of the flow, before the ECO). The
ECO stage holds the trunk wires in the same way whenever it routes, and
routes leaf clock nets like signal nets. On the ECO's layout of run R15,
from a clean checkout, 45.5 um on 12 nets remain and no shape stands within
0.42 um of a trunk, at most 6.8 um on any one net. In CT8d what was left
were short Metal3 runs inside the window of another net's large pin, the
output of an ``sg13g2_buf_16``. R15's were not examined one by one.

The trunk report measures the rule's spacing as well. Every shape of another
net on Metal4 and Metal5 (routed or special wiring, wire or the metal of a
via) must stand at least 0.42 um from a trunk's double-width wire, and so
must the pins and obstructions of cells on those layers. In this block only
the SRAMs have any, and their abstracts block Metal4 over the whole macro,
so a trunk beside an SRAM is measured from its outline. R8's routed database
and the ECO layouts of runs E11 and E13 have no shape closer (runs R12 and
R11). With the trunks routed first, the router places a signal net's via
0.21 um from a patch where it faces a line end, so the patches must be
widened by 0.21 um, the rule's spacing less the kit's least spacing; at
0.19 um seven vias stood 0.415 um from a trunk (runs CT8b and CT8d).

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock, which ``test_mode`` bypasses.

==============================  ================================================================
Reset                           Effect
==============================  ================================================================
``core_rst_n`` alone            clears the lanes, the slot table, the prefetch buffers and the
                                merger; ``cluN_ready`` and ``hit_valid`` are low while it lasts;
                                keeps the core registers, counters and tables; the ring node
                                refuses frames while it sees the core in reset
``ring_rst_n`` alone            clears the ring node and both sides of the handshake;
                                ``ring_out_valid`` is low while it lasts; keeps the core
                                registers, counters and tables
both together                   clears everything above and resets the core registers and
                                counters to their reset values; the tables keep their contents
==============================  ================================================================

Logic that drives the table SRAM pins or the core registers' write enables
takes its reset through a second two-flop stage, so that reset is asserted
and released on a ``core_clk`` edge. An asynchronous assertion there could
change an SRAM input inside its setup and hold window, or catch a register in
the middle of a write, and corrupt what the reset must keep.

The minimum reset lengths are:

- ``core_rst_n``: 8 ``core_clk`` cycles, long enough for the synchronized
  stage and the pipelines behind it;
- ``ring_rst_n``: 4 ``ring_clk`` cycles (200 ns), long enough for the ring
  node and, through its synchronizer, the core side of the handshake;
- both together: 4 ``ring_clk`` cycles of overlap.

A ring reset during an access leaves the register or table entry with its old
or its new value. A table request that the lane has not granted by the cycle
after the ring reset clears the core registers' request is withdrawn, because
the lane grants from its own copy of the request.

Words taken by a stream before the core reset reached its synchronized stage
are lost with the reset. An access already handed to the core before a core
reset still completes exactly once, because the core side of the handshake is
cleared only by the ring reset.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are high and both clocks run at 25 MHz. Scan is full scan with
15 core chains and one ring chain (``scan_in[15]`` to ``scan_out[15]``), each
of at most 600 flops, stitched by placement. The registers on the inverted
SRAM clock stand at the start of their chains, so every chain shifts one bit
a cycle. Clock gates are ``sg13g2_slgcp_1`` behind ``cpe_clock_gate`` with
``scan_en`` on the test enable, and a buffer after each gate. Stage registers
are gated by stage valid.

Long-life set-up
----------------

A script run at build time reads the installed kit and writes the long-life
set-up, which can only tighten the kit:

- a late cell derate of 1.1235 at the slow corner on data and clock paths
  alike (5% OCV times 7% end-of-life aging), for setup only, while hold is
  checked unaged with 5% OCV;
- a maximum transition of 1.0 ns on data nets and 0.4 ns on clock nets, or
  the kit's own limit where that is tighter;
- a non-default rule of twice the minimum width and spacing on Metal4 and
  Metal5 for clock trunks.

A trunk is a clock net that drives only clock buffers and inverters. Nets
that reach a register, SRAM or clock-gate clock pin are leaf nets, as the
global router counts them, and are built to at most 0.21 ns of slew at the
slow corner, since the typical corner's slew is about two thirds of the slow
one and sign-off holds register clock pins to 150 ps at typical. Each clock
gate drives one buffer, which drives its registers.

Floorplan
---------

The outline is a 1.4:1 rectangle sized for 52% starting utilization over the
core less the keep-out. The keep-out is a square of a fifth of the width at
the northeast corner, with a placement blockage and routing blockages on
every layer that the block uses. Cluster streams enter on the west edge with
lane 0 at the south, hits leave on the east, and clocks, resets, ring and
test ports sit on the south edge.

The tables T0 to T3 (417 x 191 um) stand next to the west column and the banks
B0 to B3 (686 x 220 um) east of them, in four rows. The banks end 130 um west
of the keep-out, so the east column is 583 um wide and the west column 519 um.
The east column's cells take about 418,000 um2 after placement and 479,000 um2
after the clock tree and its hold repair, and a column filled much beyond 60%
at placement stalls detailed routing beside the hit pins. Rows 0 and 1 face channel
A with their pin edges, and rows 2 and 3 face channel B. Each lane's back end
and bank interface registers sit in the channel beside its table and bank
pins. The slot table sits at
the west edge between lanes 1 and 2, so every lane reaches it in one
register-to-register hop. The hit pins sit at the east edge between the
middles of the two channels and stop 100 um below the keep-out, whose corner
leaves wires one side to pass. The merger sits beside them, in a region that
takes the east column from the south edge up to the keep-out's halo and also
holds the four prefetch buffers. Only each bank's read data, address and
handshake then run along the channels, and the merger's late take and the
buffers' front words stay within the column. Channel B meets the east column
only in the 100 um below the keep-out, which buffers placed in that channel
crowd. Each bank's read capture and retiming
registers sit in a strip four rows deep along its pin edge, since the read
data leaves them about 0.15 ns for their wire at the slow corner. Placement
still spreads them along the strip, and leaves a table's capture registers
in the lane's region, up to 317 um from their pins. The ECO stage therefore
moves every capture register that stands more than 20 um from its SRAM pin,
with its antenna diode and the tie cell of its reset, to the nearest free
sites in front of the pin.

Signals route on Metal2 to Metal5. The grid uses Metal1 followpin rails,
Metal5 straps (also across the SRAMs' Metal4 supply pins) and TopMetal1
straps, which carry the block's supply pins. TopMetal2 carries nothing of the
block's, and the chip feeds the grid where its TopMetal2 straps cross the
TopMetal1 straps. The chip's TopMetal2 straps run east to west at the same
pitch as the block's TopMetal1 straps, 75.6 um per net, with VSS from
y = 23.68 um and VDD from y = 61.48 um, so the block is fed at every
crossing outside the keep-out (594 VDD and 600 VSS points). Static IR drop
must stay within 2% on each rail.

Every SRAM input and every gate that an SRAM output drives has an antenna
diode (``sg13g2_antennanp``) of its own on the same net, within 40 um of its
pin. The wire inside an SRAM takes up to 41% of the kit's antenna ratio at
its inputs, and neither that wire nor the order in which the layers join a
driver to a gate is seen by the router's antenna check, which takes any
driver on the net as protection. A driver that only a higher metal joins
protects nothing on the layers below, so a net that reaches an SRAM pin
through Metal3 and drops to it on Metal2 can break the ratio in the GDS while
the check passes. The diodes of the SRAM inputs take their sites in the
floorplan, in the first rows beyond the 10 um halo in front of each pin, so
no cell of the channel stands between them. The clock pins, whose nets the
tree replaces, and the gates behind the SRAM outputs get theirs before global
routing, on the nearest free site, and a gate that a later repair adds behind
an SRAM output gets one too (``flow/macro_diodes.tcl``). ``make
check-antenna`` measures the ratio in the GDS with a copy of the kit's deck
that counts a driver or diode at each metal step only where the metal up to
that step joins it to the gate.

Internal interfaces
-------------------

These are the contracts between the units. Arrays are indexed by lane.

Lane front end to slot table, in S2:

==================  ====  =====================================================================
Signal              Dir   Meaning
==================  ====  =====================================================================
s2_valid            out   a word or token waits in S2 (clusters only when bank space is free)
s2_kind[1:0]        out   01 cluster, 10 marker, 11 implied marker token
s2_tag[15:0]        out   its tag
s2_advance          in    the word leaves S2 at the next edge
s2_keep             in    with s2_advance, the word goes on to S3 (else it is dropped)
s2_empty            out   S2 holds nothing
s1_valid            out   a word waits in S1
s1_tag[15:0]        out   its tag, compared a cycle ahead with the slot tags
==================  ====  =====================================================================

The slot table registers the compare of each lane's S2 tag with every slot
tag and with the other lanes' tags. It takes the compares for the next word
from ``s1_tag`` when S2 will load, keeps them while S2 holds its word, and
moves them with the slot queue, so the one-cycle match reads registers
(study S3).

``s2_advance`` and ``s2_keep`` are combinational answers in the same cycle.
The slot table counts its own drops (stale at S2, truncation) for the core
registers. The lane back end raises ``s6_close`` for one cycle when a marker
or implied token reaches S6, which the slot table checks against its own
record of the token.

Lane back end to bank and prefetch: ``bank_write``, ``bank_address[8:0]``,
``bank_data[31:0]`` in S6, and ``commit_pointer[9:0]`` (with a wrap bit),
registered after the write. The prefetch reader returns ``bank_free`` for one
cycle per word read out, which gives the lane's bank space back.

Prefetch to merger: ``words_available[5:0]`` (0 to 24), the same count as a
thermometer of its first four values (``words_at_least[3:0]``), and the oldest
four words; the merger answers with ``take[2:0]`` (0 to 4), the words it removes at
the next edge.

Slot table to merger: the head slot and the one after it (valid, tag, per-lane
counters, done flags, flags), and ``pop`` back when the head event has left.
The pop is registered in the slot table.


Table port of the lane back end: ``table_enable``, ``table_write``,
``table_address[8:0]``, ``table_write_data[31:0]``, and
``table_read_data[31:0]`` valid two cycles after the request. Configuration
access to a lane's table: ``access_request`` (level, held until done),
``access_write``, ``access_address[8:0]``, ``access_write_data[31:0]``,
``access_done`` (one cycle) and ``access_read_data[31:0]`` valid with it.

Sizes
-----

``SLOTS`` is the sizing parameter (accepted 12 to 32). The block was planned
at about 30,000 cells as placed with 16 slots, at about 260 cells a slot. Run
R1 has 46,806 standard cells after synthesis, 58,314 after placement and
62,390 in the final layout, all at ``SLOTS`` = 16. A slot costs 267 cells
synthesized and about 330 as placed, near the planned figure, so the
shortfall lies in the other units and in what the flow adds. The figures
below replace the plan.

The counts were taken with ``scripts/unit_sizes.sh`` on the RTL and on the
databases of run R1, and the rest of this section is derived from them. The
script synthesizes each unit as its own top with the flow's synthesis steps
(every module kept, ABC's area script at 8,333 ps on the typical-corner
Liberty) and, given the results folder of a flow run, counts what each stage
of that run added or removed. Synthesized counts leave out ABC's buffers and
the tie cells, because the floorplan removes the buffers and puts a tie on
each constant pin. Flops and clock gates are counted as cells.

Units
~~~~~

The units at ``SLOTS`` = 16, each synthesized on its own, with the prefetch
reader as it was before its registered front (study S2). The reader with the
front synthesizes to 2,313 cells on its own, and the block to 41,967 cells
(672,477 um2) against 42,728 (672,825 um2) before it. With 24 words the
reader synthesizes to 61,533 um2 and 824 flops on its own, against 43,504
um2 and 564 flops with 16 (run W1). The tables below have not been made
again since.

==================  ===================  ======  ======  ==========  =====  ===========  ==========
Unit                Module               Copies  Cells   Area (um2)  Flops  Cells, all   Area, all
                                                                            copies       copies
                                                                                         (um2)
==================  ===================  ======  ======  ==========  =====  ===========  ==========
lane front end      ``cpe_lane_front``   4       2,582   41,551      432    10,328       166,204
lane back end       ``cpe_lane_back``    4       1,931   27,130      244    7,724        108,520
slot table          ``cpe_slot_table``   1       7,673   111,461     940    7,673        111,461
prefetch reader     ``cpe_prefetch``     4       2,410   43,262      556    9,640        173,048
merger              ``cpe_merger``       1       5,028   63,355      439    5,028        63,355
core registers      ``cpe_config``       1       2,726   39,119      389    2,726        39,119
ring node           ``cpe_ring_node``    1       239     6,192       103    239          6,192
table wrapper       ``cpe_table_sram``   4       67      3,164       64     268          12,656
bank wrapper        ``cpe_bank_sram``    4       65      3,146       64     260          12,584
reset synchronizer  ``cpe_reset_sync``   2       6       138         2      12           276
synchronizer        ``cpe_sync``         2       2       98          2      4            196
sum of the units                                                            43,902       693,615
whole block         ``colyton_cpe``      1       43,743  692,615     7,320  43,743       692,615
==================  ===================  ======  ======  ==========  =====  ===========  ==========

The block synthesized as one top comes within 0.4% of the sum of its units,
and the flow's own synthesis in run R1 gives 43,669 cells of 692,921 um2 on
the same terms. Unit by unit, R1's netlist differs from the table by up to
10% in cells and 5% in area (the slot table has 6,974 cells of 105,975 um2
there), while the totals agree. Flops are half of the area, so the registers
set the size more than the logic does.

Each lane back end carries 254 cells that drive nothing, the remainder logic
of its last two divider steps. In the block the four stage-token flops of each
back end are dead as well, since ``s6_close`` feeds only an assertion. The
floorplan removes these 1,036 cells.

What the flow adds
~~~~~~~~~~~~~~~~~~

Run R1 at ``SLOTS`` = 16, counted stage by stage from its databases:

=================================================  ========  ==========
Step                                               Cells     Area (um2)
=================================================  ========  ==========
synthesis, without buffers and ties                43,669    692,921
ABC's buffers and ties in the netlist              +3,137    +30,296
**synthesized netlist**                            46,806    723,216
dead cells removed                                 -1,036    -10,125
ABC's buffers removed                              -3,069    -29,802
ties, one a constant pin                           +7,314    +53,082
7,304 flops swapped for scan flops                           +106,019
**floorplan (start)**                              50,015    842,391
port buffers                                       +569      +4,130
repair in global placement (fanout 8 and slew)     +6,276    +63,542
repair after global placement                      +1,470    +11,944
sizing, ties merged                                -16       +1,377
**placed (P9)**                                    58,314    923,384
clock tree buffers and inverters                   +2,780    +104,996
SRAM clock inverters taken over by the tree        -8        -87
setup and slew repair after the clock tree         +85       +790
hold buffers                                       +843      +13,766
sizing                                                       +893
antenna diodes                                     +376      +2,047
**final layout**                                   62,390    1,045,788
=================================================  ========  ==========

Fill adds 336,096 cells of 1,189,579 um2 to the final layout and is not
counted. The kit has no tap or endcap cells, so none are placed.

Ties are the largest group of added cells but cost little area. Every flop
of the kit has a reset pin, so 5,724 of the 7,366 placed ties hold the reset
pins of flops without a reset, and most of the rest tie unused SRAM pins. The
wrappers, with 544 cells of logic, therefore receive 1,986 ties. The scan swap
adds 29.6% to the flop area. The kit's fanout limit of 8 drives the repair in
placement. On its first repair, global placement found 1,025 fanout and 786
slew violations and buffered 1,551 nets. The clock tree consists of 461
buffers in the trees proper, 1,514 buffers below the 198 clock gates, 268
copies of the eight SRAM clock inverters, 151 delay buffers, 384 dummy loads
and 2 buffers on long clock wires.

Where the placed cells of R1 sit, all copies together:

================  ===========  ======  ==========  =====  =======
Unit              Synthesized  Placed  Placed      Ties   Repair
                  cells        cells   area (um2)         buffers
================  ===========  ======  ==========  =====  =======
lane front ends   10,508       12,821  210,804     1,692  621
lane back ends    7,676        8,059   122,664     896    523
slot table        6,974        8,703   135,303     272    1,457
prefetch readers  9,884        13,916  238,693     2,084  1,948
merger            5,254        7,490   100,051     282    1,954
core registers    2,578        3,028   47,788      93     357
ring node         235          333     8,506       60     38
wrappers          544          2,617   48,637      1,986  87
top level         16           1,347   10,937      1      761
total             43,669       58,314  923,384     7,366  7,746
================  ===========  ======  ==========  =====  =======

The top level also holds the 569 port buffers. Scan flops are counted in
their units.

Planned size
~~~~~~~~~~~~

The block synthesized as one top gives the change with ``SLOTS``. The
placed and final figures for 16 slots are R1's. For 12 and 32 slots we add
the change in synthesized cells times the slot table's growth from synthesis
to placement in R1 (1.248 for cells and 1.277 for area), and scale the change
in placed cells by the block's growth from placement to the final layout
(1.070 for cells, 1.133 for area). The starting area takes the change in
cell area, 29.6% of the change in flop area for scan, and 7.26 um2 for each
added tie.

=====  ===========  ===========  ==========  ======  ==========  ======  ==========  ========
SLOTS  Synthesized  Synthesized  Starting    Placed  Placed      Final   Final       Starting
       cells        area (um2)   area (um2)  cells   area (um2)  cells   area (um2)  use
=====  ===========  ===========  ==========  ======  ==========  ======  ==========  ========
12     42,347       669,447      815,700     56,600  893,800     60,500  1,012,300   51.3%
16     43,743       692,615      842,391     58,314  923,384     62,390  1,045,788   52.1%
32     47,690       771,880      935,700     63,200  1,024,600   67,700  1,160,400   54.9%
=====  ===========  ===========  ==========  ======  ==========  ======  ==========  ========

A slot costs about 267 cells and 5,120 um2 synthesized and about 330 cells
and 6,540 um2 as placed. Over the accepted range the placed count runs from
about 56,600 to 63,200 cells, so no value of ``SLOTS`` brings the block near
30,000 cells. The testbench passes at 12, 16 and 32 slots with 4.0 words a
cycle and 13 cycles of latency on the workload, so ``SLOTS`` is set to 12,
the value nearest the estimate. The corrected planned size is therefore about
56,600 cells of 894,000 um2 as placed and 60,500 cells in the final layout,
against the estimate of 30,000 cells.

Outline
~~~~~~~

The outline is sized on the starting area, which is the floorplan's cells
(after dead cells and ABC's buffers are removed, ties are added and the
flops are swapped for scan flops) plus the eight SRAMs. In R1 that is
842,391 um2 of cells and 921,480 um2 of macros (four tables of
416.64 x 191.34 um and four banks of 685.49 x 219.77 um), 1,763,871 um2 in
all. At 52% this needs 3,392,060 um2 of core less the keep-out.

For a die of width W and height W / 1.4, a core inset by 10.08 um
(21 sites) at the sides and 11.34 um (3 rows) at top and bottom, and a
keep-out square of W / 5 at the northeast corner, the core less the keep-out
is::

   (W - 20.16) (W / 1.4 - 22.68) - (W / 5 - 10.08) (W / 5 - 11.34)

Setting it to 3,392,060 um2 gives W = 2267.2 um. The outline was fixed at
RTL freeze at 2265.12 x 1617.84 um (4719 sites by 428 rows), which is 2.1 um
narrower. Its core is 3,581,070 um2, the keep-out is 453.12 um square with
195,726 um2 inside the core, and the core less the keep-out is
3,385,344 um2. R1 starts at 52.1% in it, placement brings it to 54.5% and the
final layout to 58.1%. The flow's own area report gives 49% at the start,
because it divides by the whole core.

The same outline would start at 51.3% with 12 slots and 54.9% with 32, which
would need a width of 2250.2 um or 2325.8 um for 52%.
