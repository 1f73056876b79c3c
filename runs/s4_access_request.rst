S4: a lane copy of the table access request
===========================================

Each lane back end now keeps its own register of the table access request
from the core registers. The grant, the hold of S2 and the busy flag come
from lane registers only, and the request reaches the lane a cycle later, so
a table write takes two cycles and a read four from the request. The bench
logs are unchanged apart from two runs whose stimulus follows the timing of
the table access.

Cause
-----

After study S3 the placement of commit f26cc97 (flow at ``NUM_CORES`` = 8)
has its 20 worst setup paths all starting at ``u_config/access_request[1]``,
at -1.775 ns and 34 cells deep, and the next 20 paths, at -1.0 to -1.77 ns,
are of the same kind. Run 3 of study S3 had the same paths at the top::

   u_config/access_request[1] -> u_slots/tag_equal[43]     -1.775
   u_config/access_request[1] -> u_slots/tag_equal[44]     -1.769
   u_config/access_request[1] -> u_slots/tag_equal[46]     -1.735

The request register sits in the core registers, placed far from the lanes.
In lane 1's back end it formed ``access_grant = access_request & ~access_busy``
and ``table_hold``, which the front end uses in ``s2_valid``, and from there
the path runs through the slot table's opening decision into its registered
compares (``tag_equal``) and ``newest_tag``. In S3's run 3 the path reached
the slot table at 1.90 ns and ended at 9.48 ns, so the wire from
``u_config`` and through the lane came on top of logic that already filled
most of the cycle.

Change
------

``cpe_lane_back`` registers the request in ``access_pending``, on
``sram_rst_n`` like the table port registers, and grants from it:

``access_grant = access_pending & ~access_busy``, with
``access_busy <= access_grant | (access_busy & access_pending)``.

The hold of S2 is still the grant itself, so the free SRAM cycle still
follows the hold directly. Both now come one cycle after the request, where
before they came in the same cycle. Ports are unchanged. The specification's
Table access section now gives two cycles for a write and four for a read,
counted from the request of the core registers.

Handshake
---------

``u_config`` holds its request until it sees ``access_done``, and drops it in
the next cycle. The copy drops one cycle after that, so there is a cycle in
which the lane still sees a request that ``u_config`` has already withdrawn.
For a write raised in cycle r:

=====  =================  ====  ====  =====  ====
Cycle  u_config request   Copy  Busy  Grant  Done
=====  =================  ====  ====  =====  ====
r      1                  0     0     0      0
r+1    1                  1     0     1      0
r+2    1                  1     1     0      1
r+3    0                  1     1     0      0
r+4    0                  0     1     0      0
r+5    0                  0     0     0      0
=====  =================  ====  ====  =====  ====

Busy follows the copy and not the done pulse, so it is still set in cycle
r+3 and no second grant is given. A busy that clears on done would have been
correct before the copy, and gives a second grant in r+3 with it. A read runs
the same way with done in r+4.

A core reset clears the copy, busy and the port registers on the same edge,
so a reset in cycle r+3 clears both the copy and busy and grants nothing.
The core registers keep their request through a core reset, because they take
the ring reset alone, so after the reset the copy reloads it and an access
that the reset cut is granted again, as before. A ring reset withdraws the
request at ``u_config``, and the copy follows a cycle later. A request that
was not yet granted can therefore still be granted in that cycle, and the
entry then takes its new value, which the specification allows for a ring
reset during an access. The ring reset run sweeps the reset over the
handshake and gives 10 writes done and 2 not done, before and after.

The lane checks this with the assertion ``single_grant``: a lane never
grants twice while the request of ``u_config`` stays high, and a core reset
starts the count again. With busy cleared by done instead
(``access_busy <= access_grant | (access_busy & ~access_done)``), planted in
a copy of the RTL, it fired in all 12 runs, on lane 0 and in most runs at
1,026 ns, during the first table writes of the run. Without the assertion the
same fault is seen only by the ring run, which reports its table access
stalls as two cycles instead of one, and the other 11 runs pass.

Results
-------

Sign-off's lock, design, bench, coverage and mutant checks were run with four
threads on the RTL before and after the change. The request-to-done and
handshake figures come from a monitor bound into a copy of the testbench,
and the handshake is counted from the ring node's request to its return to
idle.

===============================================  ==================  ==================
Figure                                           Before              S4
===============================================  ==================  ==================
bench, 12 runs                                   pass                pass
workload, words a cycle                          4.000               4.000
workload, cycles and worst latency               4,063, 13           4,063, 13
independent run, words a cycle                   3.873               3.873
bench logs identical to before                                       10 of 12 runs
table write, request to done (ring run)          1 cycle             2 cycles
table read, request to done (ring run)           3 cycles            4 cycles
table access stalls in the ring run              8, of 1 cycle       8, of 1 cycle
table access handshake, ring cycles (ring run)   5 to 6              6
line coverage                                    724 of 726, 99.7%   731 of 733, 99.7%
branch coverage                                  307 of 310, 99.0%   309 of 312, 99.0%
mutants, all                                     29 of 30            29 of 30
mutants, control                                 20 of 20            20 of 20
===============================================  ==================  ==================

The two runs whose logs differ are ``test=random +seed=2`` and
``test=ring_reset``, and both still pass. The first difference in the random
run is a table write to lane 2 whose hold of S2 falls in cycle 1933 instead
of 1932. Lane 2's skid buffer is full by then, so its ``cluN_ready`` drops
for one cycle. The source then draws its gaps differently and the rest of
the stimulus changes, which moves the run from 6,781 to 7,261 cycles and
from 1,421 to 1,498 hits over the same 81 events, with a worst latency of 8
cycles instead of 13. In the ring reset run the background traffic depends
on the same timing, and it brings 375 events instead of 377 in the same
9,751 cycles, with a worst latency of 10 cycles instead of 11.

The surviving mutant is the missing reset of ``u_config.decode``, before and
after. One mutant of the drawn set changed, because the text of the busy
expression changed. A copy of the RTL with no reset on ``access_pending``
passes all 12 runs, because the copy then still follows the request in every
cycle, during a reset as well, so a lost reset there would survive as a
mutant.

Placement
---------

Run RC2 placed this RTL (commit a741b72) with the wire table fitted to
sign-off's extraction (run RC1), on four threads. Run RC1 placed the RTL
before S4 with the same table, so the two placements compare:

=====================================  ==================  ==================
Placement, slow corner, same table     RC1 (before S4)     RC2 (with S4)
=====================================  ==================  ==================
setup WNS                              -1.948 ns           -1.321 ns
setup TNS                              -152.5 ns           -153.9 ns
request paths among the worst          none                none
first path                             reader 2 to merger  reader 2 to merger
=====================================  ==================  ==================

With the fitted table the request paths were no longer among the worst even
before S4, because the platform's table had given the lower layers' wire,
over which the request travels to the lanes, four to six times its
resistance. The gain in WNS therefore cannot be laid on S4 alone, since
placements of one RTL have differed by about 1 ns. After S4 the worst paths
are the prefetch reader's ``words_at_least`` into the merger's ``hit_data``
(-1.321 ns) and lane 2's ``s2_kind`` into the slot table's ``tag_equal``
(-1.196 ns).

What was not checked
--------------------

Gate simulation, equivalence, the structure and crossing checks were not
run on S4. The ring handshake still returns to idle well within the
interface's 12 ``ring_clk`` cycles, but only the testbench's own check of
that bound was run.
