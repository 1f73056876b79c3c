R19: SRAM read registers at their pins
======================================

R19 is the ECO stage of commit c54ef2e on R18's routed database, then
sign-off, eight threads. Its RTL, constraints and flow are those of R18: no
input of a flow stage changed after 88fdd03, so ``make`` kept R18's flow
stages, and only the ECO (``flow/eco.tcl``) ran again. R19a was the first ECO
of the change and R19b the second, which is the present layout.

Cause
-----

Both of R18's misses sit on SRAM output nets, and both nets were long. Each
SRAM output drives one capture register, which the wrappers mean to stand at
the pin, but placement left the capture registers up to 317 um from their
pins, drawn towards the prefetch buffers and the lane logic. The tables had
no strip of rows of their own, and the banks' strips span the whole bank, so
a register could stand 150 um along the strip from its pin. The SRAM's access
time grows by about 2.2 ps per fF of load (the kit's slow view, 10 to 34 fF),
and the antenna diodes at the gates added about 1.1 fF a net on top::

    u_table0/u_sram/A_DOUT[5] at (596.4, 242.3), u_table0/read_capture[5] at (740.6, 389.3)
    u_bank3/u_sram/B_DOUT[15] at (1253.9, 1379.8), u_bank3/read_capture[15] at (1377.6, 1357.0)

The capacitance miss was not an extraction that read low. The ECO's own
extraction of R18's routed block gives the same total as sign-off's on every
one of the 256 SRAM output nets, to five digits (64.28 fF on
``u_table0/sram_read_data[5]`` in both). The ECO's check missed it because it
took the timer's violator list, which in the ECO's two-corner session lists
no pin over its capacitance limit, while the worst-pin report of the same
session gives that pin as violated::

    report_check_types -max_capacitance -violators      (nothing listed)
    report_check_types -max_capacitance -max_count 12
    u_table0/u_sram/A_DOUT[5]               0.06    0.06   -0.00 (VIOLATED)

A later clock at the bank read captures was measured in the timer only, on
R18's layout and sign-off parasitics. Each bank's capture registers hang on a
``sg13g2_buf_8`` behind the SRAM clock inverter, and their clock arrives 1.795
to 1.998 ns after the falling edge against the SRAMs' 1.866 to 1.997 ns (late
arrivals at the slow corner), where the plan has them clocked after the SRAM.
Sized down in the timer:

=========================  ==================  ======================  ====================
Capture buffer             Bank reads (ns)     Capture clock (ns)      Clock buffer slew
=========================  ==================  ======================  ====================
``sg13g2_buf_8`` (R18)     -0.008 to +0.155    1.795 to 1.998          0.036 to 0.048 ns
``sg13g2_buf_1``           +0.117 to +0.236    2.000 to 2.143          0.121 to 0.238 ns
``sg13g2_dlygate4sd1_1``   +0.153 to +0.338    2.121 to 2.262          0.123 to 0.237 ns
=========================  ==================  ======================  ====================

The latest register clock pin stands at 2.191 ns and the earliest sink at
1.624 ns, so the delay cell would take skew to 0.638 ns, over the 0.6 ns
limit, and ``sg13g2_buf_1`` would keep it. Neither was applied: the buffer
joins two trunk nets with the double-width rule, which the ECO keeps exactly
as the flow drew them, and a change in the flow's tree builds the tree again
and everything after it. Moving the capture registers mends both misses at
their cause, with the clock tree as it is.

Fix
---

The ECO's first pass now moves each capture register that stands more than
20 um from its SRAM pin in front of the pin, with the tie cell of its reset,
and legalizes them with every other cell locked, inside the register's
placement region. The register's antenna diodes then move next to it and are
legalized in turn, so every diode stays within reach of its gate. The moved
registers' leaf clock nets are routed again like any other leaf net. The
ECO's capacitance check now lists the 2,000 worst pins with their figures and
compares them itself, with a margin of 3% of the limit for the repair and
none for the report. On R18's database the old check lists nothing and the
new one fails::

    old check (violator list): data {} clock {}
    new check, no margin: data {{u_table0/u_sram/A_DOUT[5] -0.00029}} clock {}

The ECO's first pass on R18's database::

    254 SRAM read registers moved to their pins, the farthest from 317.5 um
    pass 1: 2056 neighbour nets with wire over changed cells, clock leaf nets among them 68
    pass 1: 3121 nets to route again, 798 cells added or changed, 0 removed

R19a
----

R19a's ECO ended with setup at +0.012 ns, no pin over its capacitance limit
and six data pins over the slew limit, on two nets::

    FAIL slew: 6 data pins or nets over the limit
        u_table2/read_capture[31]$_DFF_P_/SCD -0.13
        u_bank2/read_data[31]$_DFF_P_/D -0.12
        u_bank2/read_capture[31]$_DFF_P_/Q -0.12
        u_lane0/u_back/s3_col[5]$_DFF_P_/D -0.04

Both are driven by registers. The scan chain runs from bank 2's last capture
register to table 2's, which now stand at their pins, about 800 um apart; the
other net joins a lane's front end to its back end across the channel. The ECO
buffers a register's net for slew, but it found the net of each listed pin by
the instance name that the timer prints, with bare brackets, while the
database escapes them (``u_bank2/read_capture\[31\]$_DFF_P_``), so the lookup
failed and the net was never repaired. A flattened register's pins were
skipped this way in the earlier ECOs as well; R18's ECO ended with no pin
over the slew limit. The ECO now finds a pin's net through the timer.
Sign-off of R19a (``signoff run -D variant=r19a``, a copy of the ECO's
result) failed only on those slew pins and on the two pending rows that no
longer had a miss, and its DRC was stopped after 24 minutes to free the
machine for R19b::

    FAIL  electrical   17 of 20 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst u_table2/read_capture[31]$_DFF_P_/SCD 1.126 ns (at most 1)
        fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  slack        36 of 37 items passed
        fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

R19b
----

R19b is the ECO of commit c54ef2e, run by ``make eco`` in a checkout whose
build folder held R18's flow stages, which ``make`` kept since none of their
inputs had changed; ``make signoff`` then found the ECO up to date. Its first pass moved the same 254 registers as
R19a's and routed 3,121 nets again, and the second pass, on the extraction of
the first, buffered the two register nets that R19a had left::

    pass 1: 798 cells added or changed, 3121 nets routed again, estimated setup -0.001 ns,
        hold 0.077 ns, routed setup -0.126 ns at 7 endpoints, hold 0.076 ns, 25 data slew pins
    pass 2: 28 cells added or changed, 165 nets routed again, estimated setup 0.010 ns,
        hold 0.076 ns, routed setup 0.031 ns at 0 endpoints, hold 0.074 ns, 0 data slew pins
    SRAM output loads 512, farthest from the SRAM pin 317.5 um before and 104.8 um after,
        mean 68.3 and 38.8 um
    PASS every violation that the ECO repairs is gone

The seven endpoints that missed after the first pass's routing were not
listed by the ECO; its second pass cleared them by resizing and buffering
alone.

=====================================  ==================  ==================
Figure                                 R18                 R19b
=====================================  ==================  ==================
ECO: setup after, slow (ns)            -0.008              +0.031
ECO: hold after, fast (ns)             +0.077              +0.074
ECO: cells added / resized             66 / 43             73 / 40
ECO: antenna diodes among the added    11                  21
ECO: passes, nets routed again         3, 569              2, 3,259
setup, func, slow aged (ns)            -0.008              +0.031
hold, fast / slow unaged (ns)          +0.104 / +0.310     +0.104 / +0.276
worst SRAM read (ns)                   -0.008 (bank 3)     +0.050 (bank 3)
largest SRAM output load (fF)          64.29 (table 0)     26.52 (table 3)
worst data slew (ns)                   0.572               0.991 (merger)
clock insertion / skew, slow (ns)      2.191 / 0.567       2.186 / 0.563
trunk wire off Metal4 and Metal5       53.1 um on 21 nets  53.1 um on 21 nets
IR drop VDD / VSS                      0.15% / 0.13%       0.15% / 0.13%
LVS                                    11 of 11 items      11 of 11 items
DRC                                    3 of 3 items        3 of 3 items
                                       (8,964 s)           (9,524 s)
=====================================  ==================  ==================

R18's DRC ran to its end in this session, in a run of its own
(``signoff run --only drc`` on R18's layout): it passed in 8,964 s, where
R17g's took 3,912 s; two of its decks took 1 h 50 min and 2 h 24 min.

The SRAM reads were read from sign-off's slow-corner parasitics and the
``func`` constraints in a session of their own: the worst setup slack through
each SRAM's outputs to its capture registers, the largest load on those
outputs, and the late clock arrivals of the capture registers and the SRAM:

=========  ==========  ==========  ==========  ==========  ==============================
SRAM       R18 read    R19b        R18 load    R19b        R19b capture and SRAM clock
           (ns)        read (ns)   (fF)        load (fF)   (ns after the edge)
=========  ==========  ==========  ==========  ==========  ==============================
bank 0     +0.141      +0.197      29.98       14.66       1.995 to 2.011 against 1.934
bank 1     +0.035      +0.106      39.89       13.09       1.958 to 1.968 against 1.992
bank 2     +0.155      +0.200      26.93       14.06       1.902 to 1.917 against 1.865
bank 3     -0.008      +0.050      35.46       11.17       1.794 to 1.915 against 1.930
table 0    +0.400      +0.632      64.28       18.17       2.060 to 2.096 against 1.735
table 1    +0.651      +0.680      28.35       24.24       2.122 to 2.137 against 1.732
table 2    +0.555      +0.592      33.13       19.92       1.910 to 1.924 against 1.658
table 3    +0.461      +0.576      52.51       26.52       1.904 to 1.931 against 1.668
=========  ==========  ==========  ==========  ==========  ==============================

The sign-off command's run in ``make signoff`` read ``signoff/pending`` with
the two rows of R18's misses still in it, and failed both groups on them
alone::

    fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row
        colyton_cpe:electrical:capacitance/*/slow_1p08V_125C: remove the row
    fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
        colyton_cpe:slack:setup/func/slow_1p08V_125C: remove the row

With the rows taken out, ``signoff run --only slack,electrical`` on the same
layout passes both::

    PASS  electrical   19 of 19 items passed, 150 s
    PASS  slack        36 of 36 items passed, 150 s

Every other group of the run in ``make signoff`` passed but goals, which is
open on the latency bound, and its DRC ran to its end::

    PASS  drc          3 of 3 items passed, 9524 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL colyton_cpe (not signed off): 26 passed; failed: slack, electrical; open: goals;
        not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``): setup
+0.031 ns, hold +0.104 ns, 34.63 mW on the workload. ``make signoff`` was
stopped in its last step, the hand-off views, which had been built from the
same layout by hand before (below).

Own checks
----------

``make check-antenna`` on R19b's GDS passes with the same five gates as in
R18 standing at 200.0 to 204.5, and no SRAM net over the ratio::

    PASS antenna: 31 rules of the strict deck, 46 items at most 220

``make check-clock`` reads 2.186 ns of insertion and 0.563 ns of skew at the
slow corner (0.955 and 0.206 ns at fast), no tree pin over 0.4 ns (worst
0.197 ns), and the same 53.1 um of trunk wire below Metal4 on 21 nets as R18,
since the ECO keeps every trunk wire.
``make xcheck`` and ``make scan-shift-final`` pass on R19b's netlist (15 core
chains of at most 538 flops and a ring chain of 105), and each own check's
self-test caught its planted fault. ``make handoff`` and
``make handoff-lef-selftest`` were run by hand while sign-off's DRC ran
(``make signoff`` runs them after the sign-off command). The hand-off's timing
summary reads +0.031 ns of aged setup and +0.104 ns of hold at fast in
``func``, its abstract check passes every item, and its self-test caught each
planted fault.

What failed or went unchecked
-----------------------------

The flow stages were not run again from an empty build folder for R19: they
are R18's, which ``make signoff`` of 88fdd03 built from an empty folder and
which ``make`` kept here because none of their inputs changed. The trunk wire
below Metal4, the latency bound and the starting utilization stay open in
``signoff/pending``. The worst data slew rose to 0.991 ns at a merger pin
(``u_merger/_9555_/B``), within the 1 ns limit; the ECO stops at the first
pass whose routed result is clean at the limit itself, so it did not repair
that pin further. The seven endpoints that missed after the first pass's
routing were cleared by the second pass and not listed. The later capture
clock was measured in the timer only.
