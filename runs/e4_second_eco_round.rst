E4: a second ECO round on E3's routed database
==============================================

E3 left -1.074 ns at sign-off, while its repair had estimated -0.124 ns. The
nets that it changed were timed on Steiner lengths, and on E3's routed
database they were much longer than that. Wire length against the half
perimeter of the pins, for some nets on E3's worst paths:

==============================  ======  ============  ============  =======
Net (driver)                    Pins    Half perim.   Routed        Ratio
==============================  ======  ============  ============  =======
``u_merger/_08056_/Y``          2       228 um        598 um        2.62
``u_merger/_06312_/Y``          2       130 um        322 um        2.48
``fanout22386/X``               9       364 um        563 um        1.55
``u_merger/place15036/X``       5       325 um        441 um        1.36
``u_merger/_08070_/Y``          2       374 um        373 um        1.00
==============================  ======  ============  ============  =======

Over all signal nets with more than 30 um of half perimeter the routed
length is 1.17 times the half perimeter (merger nets 1.29, their 90th
percentile 1.62). The two-pin nets above drove 69 and 129 fF from
``sg13g2_a221oi_1`` and ``sg13g2_a22oi_1`` cells, 1.54 and 1.67 ns each.

E4 ran ``make eco ECO_FROM=base_eco ECO_VARIANT=base_eco2`` on E3's result
(six threads), so that the repair would read those nets from E3's
extraction. Its repair estimated -0.172 ns at 98 endpoints, and its
detailed route stopped after its third iteration::

    Error: checkConnectivity break, net clknet_2_1_0_clock_tap_west_south_net
    ...
    [ERROR DRT-0206] checkConnectivity error.

128 nets broke, 124 of them clock nets that E4 had not touched. Those clock
nets had been changed by E3's router (``clknet_2_1_0_clock_tap_west_south_net``:
65 wire paths in R5, 67 after E3), although the ECO holds them, and the
router, reading their wires back, found them broken. E3's ``6_1_fill.odb`` and
``6_final.odb`` are the same file, so reading the other one would not have
helped.

Fix
---

The ECO now runs its rounds as passes in one session, so the routed block
never goes through a file between them. After the first pass's route, a
copy of the database is extracted in a separate OpenROAD session and the
main session reads that SPEF, so its own wires are never rewritten by
extraction. The second pass then repairs on the routed parasitics. A smoke
test of the new script with detailed routing cut to two iterations (run X2,
stopped in its antenna rounds) and one with routing left out (X3) exercised
the passes.

The first full run of the passes, on G1's routed database (six threads),
repaired 99 cells to an estimate of -0.183 ns (the rest being bank read
captures, which G1 has without the SRAM clock lead), routed 531 nets to 0
violations in 38 minutes, and then stopped in its antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clknet_1_0_0_u_ring\/shift_clk

The passes held the clock nets until the end of the last one, while the
single pass had released them before routing. The hold now ends after each
pass's legalization again, as before; X4 ran the passes with routing left
out after that change, and X5 likewise after the final extraction was
moved to the same separate session (same figures as X4: -0.122 ns, hold
+0.020 ns). The ECO of R8 runs the version with the fault and
was stopped before it reached its antenna repair.
