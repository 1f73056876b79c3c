E3: ECO on R5's routed database with the fitted wire table
==========================================================

E3 is ``make eco FLOW_VARIANT=base ECO_THREADS=6`` of commit b44d7a5 on the
final database of run R5 (release 1.0). It is E2's ECO with the wire table
fitted to sign-off's extraction (run RC1), which the repair now uses for the
nets it changes. It ran beside R5's sign-off run.

The repair took three minutes and estimated -0.124 ns at 100 endpoints and
49 slew pins. The route reached 0 violations in 66 minutes (11,539, 2,185,
1,786, 653, 403, 136, 117, 81, 0), one antenna round (12 nets, 37 diodes) and
its route followed, and the ECO's own check then found no antenna net, so
the one antenna miss of R5 is gone.

============================  ===============  ===============  ====================
Figure, func mode             R5, sign-off     E3, ECO's own    E3, sign-off
============================  ===============  ===============  ====================
setup WNS, slow, aged         -1.669 ns        -1.074 ns        -1.074 ns
setup endpoints failing       460              162              162
setup TNS                     -147.4 ns        -25.4 ns         -25.39 ns
hold WNS, fast                +0.102 ns        -0.041 ns        +0.002 ns
data pins over 1 ns slew      744              116              116 (worst 1.673 ns)
antenna nets                  1                0                0
cells added, resized          --               209, 143         --
============================  ===============  ===============  ====================

Sign-off's figures come from ``signoff run --only
slack,electrical,clocks,antenna -D variant=base_eco``, which passed the
antenna and clock groups and left slack and electrical open::

    fail setup/func/slow_1p08V_125C: -1.0735 ns (at least 0),
        u_merger/skid_valid$_DFF_PN0_/Q to u_merger/hit_data[64]$_DFF_P_/D;
        162 of 14935 endpoints miss, by 25.39 ns in all
    fail slew/func/slow_1p08V_125C: 116 pins over; worst u_merger/_08060_/B 1.673 ns

The worst path is now inside the merger, from its output skid buffer's
valid flag to the beat data, and the hold margin that sign-off sees is
only 2 ps.

The repair's estimate was again far better than the routed result
(-0.124 against -1.074 ns). The fitted table gives the right load per
micron, but the repair times the nets it changes on placement estimates,
which take the straight Steiner length. The nets that fail run around the
SRAM rows to the merger, and R4's worst one was routed 1.67 times its
half perimeter. A second round of the ECO on its own result, or timing the
changed nets on global routes, is the next step. E3 was not run through DRC
or LVS.
