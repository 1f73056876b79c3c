W1: depth of the prefetch buffers
=================================

With 0 to 16 clusters a lane in each event, drawn independently, the output
set the rate at 3.72 to 3.76 words a cycle at 12 slots and 3.79 to 3.82 at 32,
where the lanes' loads and the slots allow 3.85 to 3.96. A reader issued a
bank read only while it held or expected fewer than 16 words, and the merger
packs each beat from the head event alone. While the merger served the head
from other lanes, a lane's reader stopped with a full buffer although its
bank held the next events' hits, and those events later left one hit a beat.

We built the RTL in copies with the buffer at 16, 20, 24 and 32 words (the
store behind the four front registers at 12, 16, 20 and 28 entries) and ran
1,200 such events at 12 and 32 slots, seeds 2 to 5, with ``hit_ready`` high.
The rate was taken over the run from the first to the last accepted word, as
``test_loads`` measured it at the time, and the latency from the last marker
to the first beat. Area is the synthesized cell area of one reader (Yosys and
ABC as in the flow, unit alone).

======  ===================  ===============  ===================  ===============  ================  =====
Words   Rate, 12 slots       Latency, 12      Rate, 32 slots       Latency, 32      Area (um2)        Flops
======  ===================  ===============  ===================  ===============  ================  =====
16      3.69 to 3.77         98 to 103        3.75 to 3.83         271 to 300       43,504            564
20      3.78 to 3.85         80 to 90         3.88 to 3.95         207 to 263       --                --
24      3.83 to 3.89         59 to 82         3.94 to 3.97         142 to 161       61,533            824
32      3.84 to 3.89         46 to 62         3.95 to 3.98         89 to 106        81,614            1,080
======  ===================  ===============  ===================  ===============  ================  =====

From 20 to 24 words the lowest rate at 32 slots rose from 3.88 to 3.94,
and 32 words added at most 0.01 to 0.02 words a cycle for about 20,000 um2
more a reader. The RTL took 24 words (commit 98a7c17).
Measured from the first word to the last beat (commit 369fbfa), 24 words give
3.820 to 3.871 words a cycle at 12 slots (98.8 to 99.6% of the allowance,
seeds 1 to 4) and 3.881 to 3.925 at 32 (98.7 to 100%, seeds 1 to 4),
and the RTL of commit 8ee45f9 with 16 words gives 3.706 against 3.859
(96.0%, seed 1, 12 slots), which ``test_loads`` fails.

Queueing for the output remains. Complete events wait behind older ones
while every slot is held, so the latency from the last marker to the first
beat is far above the specification's 14 cycles on this input at every depth
(see the specification, Latency). The 20-word area was not synthesized, and
none of the copies was placed.
