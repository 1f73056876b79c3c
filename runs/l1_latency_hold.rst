L1: a guaranteed latency hold
=============================

The latency hold in the RTL was tuned by simulation (``LATENCY_BEATS`` = 19)
and misses the 14-cycle bound in three known cases. L1 derived a hold from
the drain time of the events queued ahead of a marker's event, built it in a
copy of the RTL and ran the testbench and five stimuli against it. The
derivation is in the specification (Latency hold, Guaranteed hold), and
``l1_guaranteed_hold.patch`` is its change against the RTL of commit
b085225, kept as the record of what was simulated. It is not in the RTL.

What it measured, with ``SLOTS`` = 16 (rate in words a cycle, latency in
cycles):

======================  ========  ===========  ====================  =====  ====  ======
Hold                    Workload  Independent  Bench, worst latency  Close  Lag   Errors
======================  ========  ===========  ====================  =====  ====  ======
Rule in the RTL         4.000     3.873        14                    17     35    38
Guaranteed, budget 14   1.294     1.559        12                    9      9     6
Budget 20, pause        1.712     1.926                              5      10    10
Budget 28, pause        2.679     2.400                              8      10    10
Budget 28, no pause     3.086     2.984                              7      12    12
Budget 40, no pause     4.000     3.540                              17     29    12
======================  ========  ===========  ====================  =====  ====  ======

The guaranteed hold keeps every event that left within 12 cycles but drops
the rotated workload to 1.294 words a cycle, and it fails the workload,
slots, directed and both-reset runs. Looser budgets buy back rate and lose
the bound; only budget 40 without the pause reaches 4.0, at 17 to 29 cycles.

The cause is not the rule. On the rotated workload every ready is high in
every cycle, so a stream that follows the workload and then closes event
4g+3 at once cannot be told apart in time, and its first beat needs at least
17 cycles because the beats of the two events before it are still queued.
No hold can give both figures. A faster drain of a lagging lane's bank would
not change this, since the output port itself is the limit there.

Review of the derivation (rows L1 to L10 of the design review) found one
case it misses: after ``hit_ready`` was low a lane's bank can hold hundreds of
hits that its reader drains at one a cycle, which the recurrence does not
count. That term is named in the specification and was not simulated.

The RTL keeps its rule. The bench now measures every event and lists each
miss, and ``latency_bound`` and the goal on ``bench_max_marker_to_hit_cycles``
stay in ``signoff/pending`` with the figures of the bench at 12 slots: 30
events over 14 cycles, worst 188 (ring run), 37 (directed), 19 (slots run).
