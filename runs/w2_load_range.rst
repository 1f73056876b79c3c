W2: range of lane loads that the prefetch buffers cover
=======================================================

The 24-word prefetch buffers were sized on 0 to 16 clusters a lane an event
(run W1). This run measures how the rate falls when the loads spread wider,
so that the specification can state the range it holds for.

We ran ``test_loads`` of commit 2f0a5f0 by hand in copies of the checkout,
with only the upper end of the load range and the event count changed (0 to
16 clusters and 1,200 events as in the bench, 0 to 24 and 800, 0 to 32 and
600), at 12 and 32 slots, seeds 1 to 4. The same edit widened the load range
of ``test_independent``, which runs after it in the same simulation, and its
figures are not used. Every source offers a word each cycle
and ``hit_ready`` stays high. The allowance is the test's own model of the
loads and the slots, with the output and the readers taken as never limiting.
A probe added to the copies of 0 to 16 clusters at 12 slots and 0 to 32 at
both counted the beats and their hits between the first word and the last
beat.

=========  ======  =====================  =====================  ====================
Clusters   Events  Rate (words a cycle)   Allowance, 12 slots    Allowance, 32 slots
=========  ======  =====================  =====================  ====================
0 to 16    1,200   3.820 to 3.871 (12),   3.847 to 3.895         3.897 to 3.936
                   3.881 to 3.925 (32)
0 to 24    800     3.622 to 3.692         3.849 to 3.887         3.898 to 3.924
0 to 32    600     3.460 to 3.502         3.791 to 3.884         3.888 to 3.944
=========  ======  =====================  =====================  ====================

From 0 to 24 clusters on, the rate is the same at 12 and at 32 slots, seed by
seed, so the slots no longer set it. The hit port sent a beat in 99.9% of the
cycles with either range, at 3.26 to 3.30 hits a beat with 0 to 32 clusters
(12 and 32 slots) and at 3.40 to 3.44 with 0 to 16 (12 slots). The cause is
the one given in the specification (Banks, prefetch and merger). A reader
takes one word a cycle and holds 24, so when an event's share on one lane is
larger than that lane has buffered, the rest of it leaves at one hit a beat
while the other lanes' buffers are full. The 0 to 16 figures repeat those of
commit 369fbfa exactly. With 0 to 24 and 0 to 32 clusters ``test_loads``
fails its 98% bound in every run, as expected.

The specification and the README now give 0 to 16 clusters a lane as the
range over which the output does not set the rate. The widened loads are not
a test of the bench, and no deeper buffer was tried in this run.
