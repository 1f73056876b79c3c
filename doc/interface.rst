Colyton-CPE interface
=====================

This document gives what is seen at the ports and in the registers of
``colyton_cpe``, fully enough to verify the block from. Word formats, the lane
computation, the tag rules and the register map are in the specification and
are not repeated here.

Ports
-----

=========================  ====  =====  =========  ===========================================
Port                       Dir   Width  Clock      Function
=========================  ====  =====  =========  ===========================================
``core_clk``               in    1                 core clock, 120 MHz
``ring_clk``               in    1                 ring clock, 20 MHz, asynchronous
``core_rst_n``             in    1                 core reset, active low
``ring_rst_n``             in    1                 ring reset, active low
``cluN_valid``             in    1      core_clk   stream N word offered (N = 0 to 3)
``cluN_ready``             out   1      core_clk   stream N can take a word
``cluN_data``              in    96     core_clk   stream N word
``hit_valid``              out   1      core_clk   beat offered
``hit_ready``              in    1      core_clk   uplink framer takes the beat
``hit_data``               out   128    core_clk   hit words, word 0 in bits 31:0
``hit_mask``               out   4      core_clk   filled words, from word 0 up
``hit_first``              out   1      core_clk   first beat of an event
``hit_last``               out   1      core_clk   last beat of an event
``hit_tag``                out   16     core_clk   event tag
``hit_flags``              out   4      core_clk   bit L: lane L's share incomplete
``ring_in_data``           in    8      ring_clk   ring byte in
``ring_in_valid``          in    1      ring_clk   ring byte valid
``ring_out_data``          out   8      ring_clk   ring byte out
``ring_out_valid``         out   1      ring_clk   ring byte valid
``scan_en``                in    1                 scan shift enable, 0 in functional use
``test_mode``              in    1                 test mode, 0 in functional use
``scan_in``                in    16                scan chain inputs
``scan_out``               out   16                scan chain outputs
=========================  ====  =====  =========  ===========================================

Budgets outside the block, at the slow corner: 3.75 ns on the cluster stream
ports, 3.3 ns on the hit port, 25 ns on the ring ports. Inputs are driven by an
``sg13g2_buf_4`` and outputs see 10 fF.

Streams
-------

A word is transferred on a rising edge of ``core_clk`` where ``cluN_valid``
and ``cluN_ready`` are both high. The source must hold the word stable while
``cluN_valid`` is high and ``cluN_ready`` is low. A source may lower
``cluN_valid`` before its word is taken, and the word is then not
transferred. ``cluN_ready`` comes from a
register and does not depend on ``cluN_valid`` in the same cycle. Each stream
takes up to one word a cycle, so the four take four words a cycle together.

``cluN_ready`` is low:

- while the core reset is in effect, and for up to four cycles after
  ``core_rst_n`` rises;
- when the lane waits in S2 for a free slot, for bank space, or for older
  events to leave because its new tag lies 32,768 or more after the newest
  event that has left, and its skid buffer is full;
- for about one cycle when a table access needs the lane's SRAM while the
  lane streams.

A transferred word is never lost except as the tag rules and the slot rules
drop it, each drop counted in the lane's FORMAT, STALE or TRUNC counter, or by
a core reset.

Hit port
--------

A beat is transferred on a rising edge where ``hit_valid`` and ``hit_ready``
are both high. While ``hit_valid`` is high and ``hit_ready`` is low, every
``hit_*`` output holds. ``hit_ready`` may be low for any length of time, and
no hit is lost.

Events leave in the order of their tags, which is the order in which their
slots opened. Each event leaves as one or more beats. Its first beat carries
``hit_first`` and its last ``hit_last``. Every beat carries the event's tag
and its flags. A beat holds one to four hits of the event in the words marked
by ``hit_mask``, which are filled from word 0 up (masks 0001, 0011, 0111 and
1111). An event without hits leaves as one beat with mask 0000 and both
``hit_first`` and ``hit_last`` set. The unfilled words of a beat carry no
meaning.

Within an event, the hits of one lane leave in the order in which their
clusters were transferred. The interleaving of different lanes' hits, and the
number of hits in each beat, are free. ``hit_flags`` bit L is set when lane L's
marker for the event was implied or some of lane L's clusters for the event
were truncated. The beat with ``hit_last`` carries the event's final flags.
An earlier beat carries the flags known when it left, which can be fewer,
because hits leave before the event is complete. A flag set on one beat stays
set on every later beat of the event.

Latency: the first beat of an event is required to leave at most 14 cycles
after the transfer of the word that closed it last (its last end marker, or
the word whose later tag implied one), while ``hit_ready`` stays high over
that interval. A first beat that leaves before that word counts as zero. The
block meets this on the rotated workload (13 cycles) but does not guarantee
it. It is exceeded when the lanes' loads differ from event to event, when
several lanes close an event together behind a backlog, when a lagging lane
returns and closes events queued behind it, and after ``hit_ready`` has been
low long enough to leave a backlog (up to 317 cycles in the testbench). The
specification's Latency section gives the cases, their figures, and why no
hold can meet the bound on every stream at 4.0 words a cycle.

Ring
----

Bytes are transferred on every rising edge of ``ring_clk`` where
``ring_in_valid`` is high, and leave on ``ring_out_data`` with
``ring_out_valid`` exactly one ``ring_clk`` cycle later. Frames, the command
byte and the split read are defined in the specification. Each frame addressed
to the node is either accepted, and its write or read is done exactly once, or
refused, and nothing is done. The status bits in the command byte of the frame
as it leaves tell which.

Frames for another node and frames already marked by another node pass
unchanged. A frame cut short does nothing, and leaves with the status and
data bytes that the node had written before it was cut. A refused frame passes unchanged except for its
status. An accepted frame leaves with the read-data register in bytes 4 to 7.
That register holds the value of the last completed read, and is zero
before the first read after a ring reset.

The handshake of an accepted write or read returns to idle within
12 ``ring_clk`` cycles of the frame's last byte, including a table access that
waits for its one free SRAM cycle. Until then the node refuses every frame to
it. A ring master that leaves 12 idle cycles after each accepted write or read
frame is therefore never refused while the core runs.

Where requests meet
-------------------

===================================================  ============================================
Case                                                 Outcome
===================================================  ============================================
Two or more lanes bring a new tag in one cycle       One slot opens. They share it, and the event
                                                     leaves once.
Two lanes bring different new tags in one cycle      Both events open, in tag order. The older
                                                     opens first, and the later word may wait a
                                                     cycle.
Lanes bring different new tags in different cycles   Which opens first, and so which of the
                                                     lanes' later words are stale, is free. Each
                                                     event that opens leaves once, in the order
                                                     its slot opened.
A lane's table read and a ring table access          They never share an SRAM cycle. A cluster
                                                     whose S3 cycle follows the write's uses the
                                                     new entry. Clusters transferred between the
                                                     end of a write frame and the end of the next
                                                     accepted frame to the node may use the old or
                                                     the new entry (order free). Later clusters
                                                     use the new entry.
Ring table read and a cluster reading one entry      Both get the stored value.
Register write and words in the lanes                A CONTROL, THRESHOLD or TAG_STEP write: words
                                                     transferred between the end of the write
                                                     frame and the end of the next accepted frame
                                                     to the node use the old or the new value
                                                     (order free). Later words use the new value.
Bank port A write and port B read                    Port B reads only entries below the committed
                                                     write pointer, so the two never meet on one
                                                     entry. Not visible at the ports.
One event's hits from several lanes                  Per-lane order kept, interleaving free.
Ring frame while the core is in reset                Refused, from at most two ``ring_clk`` cycles
                                                     after ``core_rst_n`` falls until at most
                                                     three ``ring_clk`` cycles after it rises.
                                                     Either way it is done exactly once or
                                                     refused.
Ring frame while the handshake is busy               Refused.
Write frame accepted just before a core reset        Done exactly once, during or after the reset.
Register or counter read while a counter counts      The value before or after the count.
===================================================  ============================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
synchronously inside the block. The effects and minimum lengths are in the
specification. Seen at the ports:

=============================  ==================================================================
Reset                          Ports
=============================  ==================================================================
``core_rst_n`` low             ``cluN_ready`` and ``hit_valid`` fall within two ``core_clk``
                               cycles and stay low; words taken in those cycles are lost. A beat
                               in progress is abandoned, so an event can end without its
                               ``hit_last``. Events not yet sent are lost. The ring node refuses
                               frames. Registers, counters and tables keep their values.
``core_rst_n`` rises           ``cluN_ready`` rises within four ``core_clk`` cycles. The first
                               word after the reset is taken with any tag, and the first event
                               starts with ``hit_first``. The slot rules and the span limit
                               then decide as at any other time. A lane's words that lie
                               before the open events are stale, and an event stays open until
                               every lane has closed it.
``ring_rst_n`` low             ``ring_out_valid`` falls at once and stays low. Bytes arriving
                               during the reset are lost. An access already handed to the core
                               may complete. Registers, counters and tables keep their values.
``ring_rst_n`` rises           Bytes are handled from the third ``ring_clk`` edge after the rise
                               at the latest.
                               The first frame is handled normally.
both low together              All of the above, and CONTROL, THRESHOLD, TAG_STEP and the
                               counters return to their reset values.
=============================  ==================================================================

Nothing of the core registers can be observed while the ring is in reset.
After a core reset alone, the counters hold the drops counted before it.

Test mode
---------

With ``test_mode`` high, both reset synchronizers are bypassed and the resets
act directly. With ``scan_en`` high, every flop shifts along its chain and
clock gates are forced open. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``, chains 0 to 14 on ``core_clk`` and chain 15 on ``ring_clk``,
each one bit a cycle.
