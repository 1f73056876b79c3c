R4: the prefetch front and the clock fixes, routed
==================================================

R4 is ``make final`` in a fresh clone of commit d521f07, at
``NUM_CORES = 8``: the registered prefetch front of study S2, the clock
leaves split by position and the ``sg13g2_buf_8`` first padding buffers of
run CT6, ``core_clk`` as a clock net, buffers at the scan outputs and the
keep-out margin. It does not hold the slot-table compares of study S3, which
landed while it ran. Its routed database was then checked by
``make check-clock`` and ``signoff run --only slack,clocks,electrical``; the
DRC and LVS decks and the other groups were not run on it.

======================================  ==================  ==================
Figure                                  R3, 54242d0         R4, d521f07
======================================  ==================  ==================
placed setup, ideal clocks              -2.094 ns           -2.402 ns
setup after the tree, hold              -0.817, +0.075 ns   -0.356, +0.057 ns
setup at global route (stage report)    -1.51 ns            -0.93 ns
diodes, detailed route                  44, 0 violations    76, 0 violations
routed setup, slow aged                 -1.680 ns, 554      -1.381 ns, 329
                                        endpoints           endpoints
routed hold, fast                       +0.089 ns           +0.081 ns
clock insertion / skew, slow            2.575 / 0.529 ns    2.470 / 0.482 ns
clock insertion / skew, fast            1.139 / 0.226 ns    1.094 / 0.189 ns
``ring_clk`` skew, slow                 0.311 ns            0.140 ns
worst tree pin slew (0.4 ns limit)      0.263 ns            0.296 ns
register clock pins over 150 ps, typ    3 (181 ps)          0
diodes on clock nets                    2                   0
trunk wire below Metal4                 4,466 um, 660 nets  4,461 um, 694 nets
narrow trunk wire                       311 um              0
data pins over 1 ns slew, slow          554 (1.856 ns)      534 (2.062 ns)
pins over 300 fF, slow                  0                   1 (325.9 fF)
ports without a buffer                  7                   0
======================================  ==================  ==================

The clock fixes of CT6 hold after routing: the typical-corner clock slew, the
diodes on clock nets and the narrow ``core_clk`` wire are gone, and sign-off's
clock group fails only on its pending row, which is removed. The trunk wire
below Metal4 did not change, as CT6 expected. The scan outputs now have
their buffers.

The front and the clock fixes took the TNS from 213 to 79 ns, but the worst
routed paths still run from
the readers to the merger::

    u_prefetch3/g_words[0].rotation[1]$_DFF_PN0_/Q -> u_merger/hit_data[110]$_DFF_P_/D   -1.381

By unit pair the failing endpoints are reader to merger (82, worst -1.381 ns),
inside the slot table (93, -0.762 ns), lanes to the slot table (32,
-0.713 ns) and a few merger paths. At placement no reader-to-merger path
failed, so what remains there is the wire of about 700 um from the channels
to the merger, which the placement estimate reads short; the merger's
packing behind the AND-OR of the front is still a whole cycle's logic. The
slot table's paths are the ones that study S3 takes on. Data slew on long
merger nets is as in R3.

What failed or went unchecked
-----------------------------

R4 is not a sign-off run: the DRC and LVS decks and the function, power, IR
and layout groups were not run on it, and the hand-off was not built from
it. It predates study S3, so the routed figures of the present RTL are not
known.
