Colyton-CPE design review
=========================

The plan was reviewed twice against the requirements by working concrete
cases through it. The first review found R1 to R10 and the second S1 to S6.
After the first full pass the latency argument was reviewed (L1 to L10) and
the clock structure (C1 onwards), and after the latency hold was removed
the slot table's tag order (T1 to T6), each from the requirements and the
specification alone. B1 was found by measurement, and its fix, 24-word
prefetch buffers, was reviewed from the specification and the RTL (B2 to B5).
The move of prefetch buffers to the east column was reviewed on the placed
and clock-tree databases of run R17b, which moved two of them (F1 to F3),
and the wider east column on those of run R17f against R17e (F4 to F8).
Each case below held for the plan as it then stood. The fix is part of the
specification, and the last column names the test or run that covers it. A
run named ``test=...`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - DOUT captured on the second rising edge. With a read every cycle the
       next read changes DOUT before that edge at the fast and typical
       corners, and the lane takes the next cluster's correction.
     - high
     - DOUT captured on the falling edge one period after the SRAM clock and
       retimed to the rising edge, two-cycle latency kept.
     - ``test=directed`` (back-to-back reads of different entries, kit SRAM
       model); sign-off hold at fast and typical on the SRAM read paths.
   * - R2
     - Word k of a beat taken only from lane k. With uneven lanes an event
       needs as many beats as its busiest lane, 2.0 to 3.8 words a cycle.
     - high
     - Banks read ahead across events into prefetch buffers, and a beat packs
       up to four hits from any lanes. Each hit carries its module number.
     - ``test=workload`` (rotated 20, 4, 4, 4), ``test=independent``.
   * - R3
     - Events sent only when complete. Behind a larger event the latency was
       11 + B - c cycles, over 14.
     - high
     - Hits leave as they land, and only the beat with ``hit_last`` waits for
       completion.
     - ``test=directed`` (both traces), ``marker_to_hit_cycles`` in every run.
   * - R4
     - Prefetch driven by the slot counters reads a bank entry before or
       while S6 writes it.
     - high
     - Port B reads only below the committed write pointer sent from S6.
     - ``test=directed`` (hit one cycle before the last marker); assertion
       in the prefetch reader.
   * - R5
     - Positions wrap at the module edge.
     - medium
     - Saturation to the module, error code 3 on a clipped hit.
     - ``test=directed`` (row and column 0 and 511 with offsets).
   * - R6
     - A repeated, lost or corrupted marker, or a core reset with one lane
       ahead, leaves a slot that never completes.
     - high
     - Current tag per lane, implied markers, new slots only for later tags,
       stale words dropped and counted. The Murphi models added an implied
       marker ahead of the first word after a core reset.
     - ``test=errors``, ``test=core_reset``, ``test=directed``.
   * - R7
     - The ring accepts a frame during a core reset that it cannot finish, and
       a table access waits without bound behind a full bank.
     - high
     - Frames refused while the core is in reset or the handshake is busy; a
       table access uses any cycle with an empty read stage.
     - ``test=ring`` (access while bank 1 is full), ``test=core_reset``.
   * - R8
     - A ring reset clears the handshake's data while the core's synchronizer
       still delivers the request, and a kept register is overwritten.
     - high
     - Holding registers without reset, loaded only at a low level and copied
       on the first synchronized high level.
     - ``test=ring_reset`` (reset at each ring-clock phase, then read back).
   * - R9
     - A clock gate driving eight flops meets 0.4 ns at slow but breaks
       sign-off's 150 ps at typical.
     - high
     - Leaf nets built to about 0.23 ns at slow, a buffer after each gate,
       SRAM clock inverters of size 4.
     - ``signoff run --only timing`` after the clock tree; own slew script at
       every corner.
   * - R10
     - West column at 70 to 83% density with the lanes and the slot table
       while the channels stay empty.
     - medium
     - Lane back ends placed in the channels beside their table and bank
       pins.
     - floorplan check after global placement (west-column density).
   * - S1
     - One read per bank per cycle and eight prefetched words give 3.0 words
       a cycle with lane counts 20, 4, 4, 4.
     - high
     - Prefetch buffers of 16 words, and the workload run at that imbalance
       (24 words since B1).
     - ``test=workload``.
   * - S2
     - A lagging lane's markers complete events behind a large buffered event,
       and the last one waits about 60 cycles.
     - high
     - None in the RTL, since a hold costs the sustained rate (specification,
       Latency). Still open: the bound holds on the rotated workload but not
       for every stream.
     - ``test=slots`` (lanes 0 to 2 finish events 5, 6, 7, lane 3 late),
       ``test=independent``.
   * - S3
     - An asynchronous core reset changes SRAM inputs inside their setup and
       hold window, or catches a register mid-write.
     - high
     - Reset of the SRAM drivers and register enables asserted and released
       on a clock edge.
     - ``test=core_reset``, ``test=both_reset``; recovery and removal timing
       of that reset.
   * - S4
     - A lane returning with a much later tag while all slots are full waits
       for a slot that only its own implied marker can free.
     - high
     - The implied marker leaves S2 ahead of the word that waits.
     - ``test=slots``.
   * - S5
     - A cluster with the previous event's tag after that event's marker is
       counted into the closing event and shifts every later event by a hit.
     - high
     - After a lane's marker, words with a tag not later than it are dropped
       and counted.
     - ``test=errors``, ``test=directed``.
   * - S6
     - One corrupted far-forward tag drops thousands of events on all lanes.
     - high
     - A maximum forward step (TAG_STEP). A farther word is dropped unless the
       next word on the stream confirms the jump.
     - ``test=errors``, ``test=directed``.
   * - L1
     - The guaranteed hold after ``hit_ready`` was low: a lane whose event
       has nothing older is never held, puts 200 hits into its bank, then
       sends the marker. An empty event closed next by all lanes leaves 23 to
       55 cycles after its markers, since the reader drains one hit a cycle.
     - high
     - Not built, since the guaranteed hold is not in the RTL. The
       specification names the missing term (hits not yet in a prefetch
       buffer, one a cycle).
     - None yet. ``test=ring`` shows the same backlog in the RTL, which has
       no hold (317 cycles, listed as a miss).
   * - L2
     - ``SLOTS`` = 12: the directed run and the random run with seed 1 were
       said to fail on event order without a cause.
     - medium
     - The cause was the scoreboard, which opened an event when a word was
       taken rather than when a slot was free. Fixed in the testbench.
     - ``make bench-slots`` at 12, 16 and 32.
   * - L3
     - Rule 4 and the slot-table text disagree on a token whose tag lies
       between open tags: does it close the slot at the cursor at once or
       wait for the lane's next word?
     - medium
     - The RTL follows the slot-table text: the token closes nothing and
       the lane's next word closes slot 10 (event 10 left 207 cycles after
       the cluster of 11, 6 after the next word). Rule 4 now says so.
     - ``test=directed``, case ``token_between_open_tags``.
   * - L4
     - The interface limited the bound to the testbench's workloads.
     - medium
     - The interface states the requirement and lists the misses.
     - The bench's per-event measurement and the goal on
       ``bench_max_marker_to_hit_cycles``.
   * - L5
     - The lower bound of the impossibility argument was given as 15 cycles;
       the latency table gives 17.
     - low
     - Corrected to 17.
     - ``latency_backlog`` and the rotated-close stimulus.
   * - L6
     - "7 cycles after its last count" read as the cluster in S2 gives 9.
     - low
     - Open, a wording fix in the guaranteed hold (8 cycles after S2).
     - None.
   * - L7
     - The RTL's clause "n exceeds ``LATENCY_BEATS``" compares events with
       19 and never acts with 12 or 16 slots.
     - low
     - The latency hold, and the clause with it, is removed.
     - ``test=ring`` (the backlog case it might have caught).
   * - L8
     - The latency's start is undefined when the last closing word is an
       implied marker.
     - low
     - Measured from the word that closed the event last, marker or not.
     - The bench's per-event measurement, ``latency_format_errors``.
   * - L9
     - "Every run stays within 12 cycles" while two runs stall under the
       guaranteed hold.
     - low
     - Reworded to the events that left.
     - None.
   * - L10
     - The guaranteed hold's figures assume one register stage; timing needs
       two.
     - low
     - Open, with L1: to be rederived if the hold is ever built.
     - None.
   * - C1
     - Leaf nets built to 0.23 ns at slow give about 0.151 ns at typical,
       over sign-off's 150 ps at register clock pins (typical to slow ratio
       0.65 to 0.66).
     - medium
     - The leaf target is 0.21 ns at slow. The tool's leaves are
       ``sg13g2_buf_16`` with at most eight loads.
     - Sign-off's clock slew at typical on the routed block.
   * - C2
     - A clock gate clustered in one leaf net with registers: the registers
       stay 0.6 to 0.7 ns early, or each needs its own padding chain.
     - medium
     - The tool builds separate trees below a tap for gate pins and for
       registers (its log names a net "for macros" and one "for registers"),
       so mixed leaf nets should not occur. To be confirmed on the routed
       block.
     - A count of leaf nets that drive both a gate and a register, run R2.
   * - C3
     - Clock cells were not aged: the long-life set-up derated only data
       cells by 7%, so insertion delay and launch clock paths were unaged.
     - medium
     - The aging derate now applies to slow-corner clock cells too.
     - Run R2 and ``make check-clock`` read with the new set-up.
   * - C4
     - The clock section called a net into a clock gate a trunk, the
       long-life section a leaf.
     - medium
     - One definition: a net into a clock pin of a register, SRAM or gate is
       a leaf.
     - Trunk report of ``make check-clock``.
   * - C5
     - Nets between two padding buffers are trunk nets whose metal is almost
       all Metal2 and Metal3 pin access.
     - low
     - The trunk report leaves out wire within 2 um of a pin; padding
       buffers are placed side by side. Longer off-layer wire is reported.
     - Trunk report on run R2.
   * - C6
     - The north root's net is about 2 mm long, not 1.5 mm, with 0.23 to
       0.30 ns of slew at slow when routed at double width.
     - low
     - Length corrected in the specification; it is the worst trunk net.
     - ``make check-clock`` slew at the branch inputs.
   * - C7
     - The platform's clock wire estimate is eight to ten times a
       double-width trunk, not five.
     - low
     - Corrected.
     - None.
   * - C8
     - SRAM read data stays valid 2.2 ns, not 2.3 ns, after the next SRAM
       clock at fast with OCV.
     - low
     - Corrected; about 1.9 ns of hold slack remains.
     - Sign-off hold at fast on the SRAM read paths.
   * - C9
     - The half-period paths (SRAM inputs, capture hand-off) depend on the
       clock's duty cycle, which no document states.
     - low
     - Open: the duty cycle is the chip's to state; a 45/55 clock takes
       0.42 ns of about 2 ns of margin.
     - None yet.
   * - T1
     - Placing a word against the slot at its lane's cursor alone: once the
       open events span 65,536 tags, two slots share a tag, and a lane's
       word matches a slot that lies 65,536 on.
     - high
     - A slot opens only for a tag later than the newest event that has
       left, so the open tags stay within half the tag space and the one
       compare with the newest tag is exact (Span of the open events).
     - ``test=directed``, ``tag_span``; the slot table's span assertion in
       every bench run.
   * - T2
     - A core reset while the lanes stand more than 32,767 tags apart: the
       lanes' first words are ordered only modulo 2^16.
     - medium
     - None needed. After the reset the slot rules and the span limit decide
       as at any other time, so a lane whose words lie before the open
       events has them counted as stale and the open events wait for it
       (specification, Span of the open events, which also names the
       tie-break when new tags order in a circle). No case was shown in
       which an event leaves twice or out of order.
     - None.
   * - T3
     - Rule 4 and "later than every open tag" contradict the tag order
       once the open events span half the tag space.
     - low
     - True again with the span limit of T1.
     - As T1.
   * - T4
     - No outcome for a token at the tail, or for a marker that opens a
       slot.
     - low
     - Both stated in the slot rules.
     - ``test=directed`` (marker-only events), and each lane's first word
       after a reset in every run.
   * - T5
     - The latency figures were left out after the hold was removed.
     - medium
     - Measured again and stated in the Latency section and the interface.
     - Every bench run's ``marker_to_hit_cycles``.
   * - T6
     - A walk that compares with the slot at the cursor takes two cycles a
       slot, which lengthens a returning lane's latency.
     - low
     - The walk compares with the newest tag again, one slot a cycle
       (T1).
     - ``test=slots``.
   * - B1
     - With 0 to 16 clusters a lane in each event, drawn independently, a
       reader stops with a full 16-word buffer while the merger serves other
       lanes, and later events leave one hit a beat: 3.72 to 3.76 words a
       cycle at 12 slots, where the loads and the slots allow 3.85 to 3.92.
     - high
     - Prefetch buffers of 24 words (run W1).
     - ``test=independent`` (``test_loads``, 1,200 events, at least 98% of
       the allowance), at 12, 16 and 32 slots.
   * - B2
     - ``test_loads`` measured up to the last accepted word, so a queue of
       beats left at the end of the run went unseen, and a 20-word buffer
       passed.
     - medium
     - The rate is taken from the first word to the last beat, against the
       model's last beat.
     - ``test_loads``.
   * - B3
     - The sizing figures in the specification held for one seed only.
     - low
     - Figures for seeds 1 to 4 at 12 and 32 slots.
     - ``test_loads`` with ``+seed=1`` to ``4``, run by hand (CI runs seed 1).
   * - B4
     - The Latency table gave the figures of the 16-word buffers.
     - low
     - Measured again at 24 words.
     - Every bench run's ``marker_to_hit_cycles``.
   * - B5
     - The allowance of ``test_loads`` was called an upper bound, but a run
       can exceed it slightly, because a skid buffer takes words while its
       lane waits for a slot.
     - low
     - Comment corrected.
     - None.
   * - F1
     - With the prefetch buffer of lane 3 in the east column, nothing held
       bank 3's read capture registers at their pins. They lay up to 614 um
       from ``B_DOUT`` and the capture paths, which have about 0.15 ns for
       their wire, failed setup by up to 0.167 ns at the slow corner in an
       estimate on placement parasitics.
     - high
     - Each bank's capture and retiming registers get the rows within four
       row heights of its pin edge as their own region.
     - Runs R17d and R17e, setup at every ``u_bank*/read_capture*``
       endpoint in the flow and in ``signoff`` timing.
   * - F2
     - The merger's region, from the middle of channel A to the keep-out,
       held the merger and two buffers at 70% of its rows, while the rows
       below it held 6.6%.
     - medium
     - The region takes the whole east column below the keep-out's halo.
     - Runs R17d and R17e, placement densities and detailed routing.
   * - F3
     - The specification still placed every prefetch buffer in the channels
       and every tap within about 600 um.
     - medium
     - Floorplan and clock tree sections rewritten.
     - None.
   * - F4
     - With the macro block 100 um further west, the merger's region still
       held 73.2% of its rows in cells after the tree (R17e 88.5%), above the
       placement density of 62%. Its densest 50 um squares moved from beside
       the hit pins to y = 800 to 950 um, at up to 97.8%, with cells of
       ``u_prefetch2`` and ``u_prefetch3``.
     - high
     - None yet. The column is planned on the area after placement, while
       the tree's hold buffers add about 60,000 um2 more.
     - Run R17f, detailed routing.
   * - F5
     - ``scan_en`` has its input delay at the ideal clock edge, while every
       other ``core_clk`` port is timed from the clock as it reaches the
       registers. Every scan enable pin must then make up about 0.9 ns of
       clock insertion at the fast corner, and the hold repair after the tree
       inserted 1,424 buffers in R17e and 1,163 in R17f, most of them on
       ``SCE`` pins.
     - medium
     - None yet. Timing the minimum input delay from the registers' clock, as
       for the other ports, removed every ``SCE`` hold miss in an estimate on
       both databases.
     - None.
   * - F6
     - The floorplan's figure for the east column counted the rows east of
       channel B and west of the keep-out, outside the merger's region,
       which hold 1.2% cells.
     - low
     - Comment corrected.
     - None.
   * - F7
     - The specification still put ``core_clk`` at x = 1066 um, and the
       integration notes the south ports up to x = 619 um.
     - low
     - Both corrected from R17f's placed database.
     - None.
   * - F8
     - The west column's western third, which holds the front ends of lanes 1
       and 2, is 70.6% used after the tree (R17e 68.4%), since the column
       narrowed by 100 um.
     - low
     - None.
     - Run R17f, detailed routing.
