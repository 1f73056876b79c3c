R18: antenna diodes at the SRAMs
================================

R18 is ``make signoff`` of commit 88fdd03 from an empty build folder, eight
threads. Its RTL and constraints are those of R17f. The change is in the
flow: every SRAM input and every gate that an SRAM output drives has an
antenna diode of its own on the same net (``flow/macro_diodes.tcl``), and
``make check-antenna`` measures the kit's antenna ratio in the GDS.

Cause
-----

The router's antenna check reads the SRAM abstracts, which carry none of the
wire inside the macro, though that wire takes up to 41% of the ratio at an
SRAM input (the LEFs' ``ANTENNAMAXAREACAR`` reaches 82.4 against 200). It also takes any driver on a net as protection, where a driver
that only a higher metal joins protects nothing on the layers below. A net
that runs on Metal3 and drops to an SRAM pin on Metal2 can then break the
ratio in the GDS while the check passes, and the kit's own deck passes most
such nets for the same reason. A diode placed beside each pin joins the gate
on the lowest metal, whatever route the net takes.

Placement of the diodes
-----------------------

The SRAM inputs get their diodes in the floorplan, after ORFS's macro
placement step (which stops with MPL-0050 on any fixed cell that is not a
macro), in the first rows beyond the 10 um halo in front of each pin. A first
version placed them before global routing, with every other cell locked. It
was tried on the tree of commit 35247ad, built again here through ``make
cts`` with R17f's figures (-0.099 ns, +0.089 ns, 1,163 hold buffers). The data,
mask and test pins of one bit stand within a few microns, the channel rows in
front of them were taken, and the diodes stacked up to 50 um from their pins
(19 over 40 um). In the floorplan they stand 10 to 14 um from their pins::

    1860 antenna diodes in front of the SRAM inputs

The twelve SRAM clock pins are left to the route stage, since the tree gives
them new nets. Before global routing, the clock pins, the 256 gates behind the
SRAM outputs and 73 SRAM inputs get diodes on the nearest free site::

    antenna diodes at the SRAMs: 341 inserted, 0 targets without one within 40.0 um

The 73 inputs had been given a buffer by the repair in global placement
(``place*`` cells in front of address and data pins), which took the pin onto
a new net and left its floorplan diode on the buffer's input net.

Flow
----

=====================================  ==================  ==================
Figure                                 R17f                R18
=====================================  ==================  ==================
utilization at the floorplan           54.20%              54.50%
placed WNS, ideal clocks (ns)          -3.502              -4.088
end of the tree stage, setup (ns)      -0.099              -0.052
end of the tree stage, hold (ns)       +0.089              +0.076
hold buffers of the tree stage         1,163               732
global routes, setup / hold (ns)       +0.002 / +0.100     0.000 / +0.100
detailed routing, iteration 0          26,682              24,543
detailed routing, iteration 6          0                   0
=====================================  ==================  ==================

The diodes take 10,124 um2 at the floorplan, 0.3 points of utilization.
Global routing ended without overflow. After detailed routing the router's
antenna check found 39 nets, and after 59 diodes and a second routing one
more, which one diode cleared. The stage took 60 minutes. The flow's final
layout holds 2,376 diodes (2,387 after the ECO), and each of its 2,128
targets (1,872 SRAM inputs, 256 gates) has one within 34.4 um.

ECO
---

The ECO took setup from -0.191 ns at 19 endpoints (on the flow's extraction)
to -0.008 ns at one, and cleared 203 data slew pins and one SRAM output over
its capacitance limit, in three passes. In the second pass a slew buffer that
it put behind an SRAM output got its own diode::

    pass 2: 1 antenna diodes at the SRAMs inserted

=====================================  ============  ============
Figure (ECO's own report)              R17g          R18
=====================================  ============  ============
setup WNS after, slow (ns)             +0.037        -0.008
hold WNS after, fast (ns)              +0.069        +0.077
data pins over the slew limit          0             0
cells added / resized                  53 / 35       66 / 43
antenna diodes among the added cells   --            11
passes                                 2             3
=====================================  ============  ============

The one endpoint left is a bank read capture, the family that R6 and CK1
found binding, and no cell on it may be resized (an SRAM and a register)::

    u_bank3/u_sram/B_CLK         6.098 ns (clock core_clk', falling edge)
    u_bank3/u_sram/B_DOUT[15]    7.468 ns    13.566 ns
    u_bank3/read_capture[15]/D   required 13.560 ns, slack -0.008 ns

The SRAM's clock pin is reached 1.932 ns after the falling edge and the
capture register's 1.548 ns after the next rising edge. The SRAM's access
takes 7.468 ns into the 35 fF of its output net (the capture register, its
diode and the wire), against 7.457 ns in CK1.

Antenna check of the GDS
------------------------

``make check-antenna`` ran the strict copy of the kit's deck on the flow's GDS
(``VARIANT=base``, by hand, 26 minutes on four threads) and on the ECO's
(``make signoff``). Both show the same five cells, whose two transistor gates
each are reported, on the cumulative metal steps from Metal3 or Metal4 up,
and no gate on an SRAM net::

    stand Ant.b_Metal4: 10 gates over the deck's ratio, at most 220
        gate at (105.81, 1499.86), ratio 204.5
        gate at (103.88, 1359.78), ratio 200.0
        gate at (10.77, 1273.06), ratio 203.1
        gate at (262.20, 881.77), ratio 200.3
        gate at (2092.45, 227.82), ratio 200.5

=========================  ==========================================  ==========
Gate at (um)               Cell and net                                Ratio
=========================  ==========================================  ==========
(105.81, 1499.86)          hold delay cell on port ``clu3_data[40]``   204.5
(10.77, 1273.06)           hold delay cell on port ``clu2_data[77]``   203.1
(2092.45, 227.82)          clock gate ``u_prefetch0/g_front[2]``       200.5
(262.20, 881.77)           buffer ``u_slots/place12637``               200.3
(103.88, 1359.78)          hold delay cell on port ``clu3_data[57]``   200.0
=========================  ==========================================  ==========

The sign-off command's notes on closing, which give the strict copy, let a
ratio up to 220 stand, and the check passes on them while it lists each one.
Three are stream inputs, whose driver lies outside the block (see the
integration notes, Pins). The other two are nets inside the block whose driver
joins them above the layer in question; the router's check passed both, and
they were not repaired.

Without the diodes, the same check on a copy of the ECO's GDS from which all
2,387 antenna diodes were taken out (``make check-antenna-selftest``) fails on
every metal step from Metal2 up, with 102 gates over 220 at Metal4 and up to
793.8::

    FAULT planted: 2387 antenna diodes removed from colyton_cpe
    check-antenna-selftest: caught, FAIL Ant.b_Metal2: 4 gates over the ratio
        gate at (1536.38, 1037.40), ratio 525.9

The copy counts the repair's diodes as well, so it shows what the flow's
diodes as a whole protect, not the SRAM diodes alone.

Sign-off
--------

=====================================  ==============================
Check                                  R18
=====================================  ==============================
setup, func, slow aged (ns)            -0.008 (one bank read capture)
hold, fast / slow unaged (ns)          +0.104 / +0.310
capacitance                            64.29 fF at ``u_table0/u_sram/A_DOUT[5]`` (at most 64)
clock insertion / skew, slow (ns)      2.191 / 0.567
trunk wire off Metal4 and Metal5       53.1 um on 21 nets
IR drop VDD / VSS                      0.15% / 0.13%
LVS                                    passes, 11 of 11 items
DRC                                    not ended when this was written
=====================================  ==============================

The sign-off command read ``signoff/pending`` before the two timing misses
were listed, so its run in ``make signoff`` failed the slack and electrical
groups::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table0/u_sram/A_DOUT[5] 64.29 fF (at most 64)
    fail setup/func/slow_1p08V_125C: -0.008362 ns (at least 0), u_bank3/u_sram/B_DOUT[15] to
        u_bank3/read_capture[15]$_DFF_P_/D; 1 of 16876 endpoints miss, by 0.008362 ns in all

With the rows in place, ``signoff run --only slack,electrical`` on the same
layout reads both groups open (SIGNOFF PARTIAL). The capacitance miss is the
ECO's: its own extraction read that net under 64 fF, so it took no action,
where sign-off's read 64.29 fF (the diode adds about 1.1 fF). The own clock
check failed its sinks item at first, on the 12 diodes at the SRAM clock pins;
it now counts them apart and passes that item, run again by hand on the same
layout.

What failed or went unchecked
-----------------------------

Setup (-0.008 ns), the one SRAM output over its capacitance limit and the
trunk wire below Metal4 stay open, listed in ``signoff/pending``. No run has
tried a capacitance margin in the ECO or a later clock at the bank read
captures. 73 SRAM inputs carry two diodes, the floorplan's on the input net
of the buffer that the placement repair put in front of the pin, which
protects that net but not the pin; no diode was moved. The two nets
inside the block that stand at 200.3 and 200.5 in the strict deck were not
repaired, and the ports have no diodes. The hand-off views of R18 were not
read.
