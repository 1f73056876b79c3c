R8: make signoff with the repair after the antennas and the SRAM clock lead
===========================================================================

R8 is ``make signoff`` on a clean clone of commit d2bed1f, eight threads,
from an empty ``build/``. About 40 minutes in, during placement, the clone
was moved to commit cf461cf, which changes only ``flow/eco.tcl`` and the
run records; no input of a flow stage changed, so no stage reran. The flow
part is the first full run with the fitted wire table, the second timing
repair at global route (runs R6 and G1) and the SRAM clock lead (run CK1).
R8 was still in its ECO stage when the session ended, so sign-off's
figures below come from ``signoff run --only
slack,electrical,clocks,antenna -D variant=base`` on the flow's routed
database, run beside it with its own output folder.

============================  ============  ============  ======================================
Stage                         Setup WNS     Hold WNS      Notes
============================  ============  ============  ======================================
detailed placement            -1.321 ns     --            as R6 (same inputs)
after the tree, repaired      -0.013 ns     +0.081 ns     699 hold buffers, 396 padding buffers
global route, after the hook  -0.006 ns     +0.098 ns     3 rounds of repair after the antennas
detailed route                --            --            0 violations, 2 antenna rounds (40 and
                                                          1 diodes), 1 h 49 min
flow's final report           +0.04 ns      --            its own extraction
sign-off, timing groups       -0.439 ns     +0.105 ns     20 of 14,942 endpoints, 2.765 ns in all
============================  ============  ============  ======================================

The sign-off lines::

    fail setup/func/slow_1p08V_125C: -0.4391 ns (at least 0),
        u_prefetch0/g_words[0].rotation[1]$_DFF_PN0_/Q to u_merger/hit_data[113]$_DFF_P_/D;
        20 of 14942 endpoints miss, by 2.765 ns in all
    fail slew/func/slow_1p08V_125C: 249 pins over; worst u_merger/place15110/A 1.304 ns
    PASS  clocks       16 of 16 items passed
    figures: period_ns=8.333 setup_slack_ns=-0.4391 hold_slack_ns=0.10544

Against the release and the runs since:

=============================  ===============  ===============  ===============
Sign-off figure                R5 (release)     G1               R8
=============================  ===============  ===============  ===============
setup WNS, slow, aged          -1.669 ns        -0.358 ns        -0.439 ns
setup endpoints failing        460              93               20
setup TNS                      -147.4 ns        -10.24 ns        -2.765 ns
hold WNS                       +0.102 ns        +0.103 ns        +0.105 ns
data pins over 1 ns slew       744              248              249
antenna nets                   1                0                0
clock skew (sign-off)          0.359 ns         0.467 ns         0.465 ns
clock latency (sign-off)       2.128 ns         2.079 ns         2.078 ns
=============================  ===============  ===============  ===============

The bank read captures no longer fail: with the SRAM lead every failing
path ends at the merger's beat registers (``hit_data``), from the prefetch
readers' rotation and count registers. Each of them still runs through
minimum-size gates on long wires (``sg13g2_a22oi_1`` driving 32 fF at
0.57 ns, ``sg13g2_nand3_1`` driving 36 fF at 0.52 ns), which the flow's own
extraction read as met. The flow's final report and sign-off differ by
0.48 ns here, and by 0.18 ns on G1.

The ECO stage of R8 was stopped in its route at the end of that session,
since it carried a fault that was fixed in commit c6080db.

ECO and sign-off of the flow database
-------------------------------------

In the next session the clone was moved to commit 6ed2a34, which changes
only ``flow/eco.tcl`` and records, and ``make signoff`` reran only the ECO
(75 minutes, eight threads). By its own extraction it ended at -0.408 ns at
26 endpoints with 25 slew pins, but ``make check-clock`` on its layout found
123 clock nets without wire capacitance and 8,565.6 um of trunk wire off
Metal4 and Metal5: the ECO's router had broken clock wires that it never
meant to touch (run E5). That run was stopped in its own checks, and
``make signoff SIGNOFF_VARIANT=base`` was run instead in the same clone. It
reused the ECO stage as built, ran the own checks and the sign-off command
on the flow's routed database, and wrote the hand-off views from it::

    PASS  drc          3 of 3 items passed, 11376 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL colyton_cpe (not signed off): 24 passed; failed: antenna;
        open: slack, electrical, goals; not applicable: lock, frozen, rebuilt,
        levels, faults, record

The antenna group failed on one item only, ``pending/*``: no net breaks the
rule, and the open-item row for the antenna, which still carried R5's net,
had to go. The timing groups gave the figures above. Own checks on the flow
database: ``check-clock`` passes everything but the trunk layers (insertion
2.440 ns and skew 0.517 ns at slow, 1.078 ns and 0.232 ns at fast, worst tree
slew 0.295 ns, 3,905.6 um of trunk wire on Metal2 and Metal3 on 624 nets, no
net without wire capacitance), and its self-test, ``check-topmetal2``,
``xcheck``, their self-tests and ``scan-shift-final`` (16 chains of at most
474 flops and the ring chain of 105) pass. The run ended with
``make signoff: failed: eco check-clock signoff``: the ECO stage fails while
its report lists violations, ``check-clock`` fails on the trunk layers, and
the sign-off command did not pass. The hand-off views were written, and the
abstract check passed every item (606 pins as built, keep-out open, supply
pins on TopMetal1 only), as did its self-test on all five planted faults.

===================================  ==================  ==================
Sign-off figure                      R5 (release 1.0)    R8 (release 1.1)
===================================  ==================  ==================
setup WNS, slow, aged                -1.669 ns           -0.439 ns
setup endpoints failing              460                 20
hold WNS, fast                       +0.102 ns           +0.105 ns
data pins over 1 ns slew             744                 249
antenna nets                         1                   0
static IR drop, VDD and VSS          0.12%, 0.16%        0.12%, 0.10%
power on the workload, typical       34.7 mW             35.4 mW
DRC run time                         8,858 s             11,376 s
===================================  ==================  ==================

DRC shared the machine with the ECO runs E5 to E7, so its run time does
not compare with R5's.
