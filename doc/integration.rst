Colyton-CPE integration notes
=============================

``colyton_cpe`` is a hard block on IHP SG13G2 with its signal pins on three
edges, two asynchronous clocks, two active-low resets and a supply grid that
ends on TopMetal1. It routes signals on Metal2 to Metal5 and draws nothing on
TopMetal2, so the chip's TopMetal2 straps can cross it and feed it from above.
A square at the northeast corner is left empty for the chip's aging monitor.
What the ports do is given in the interface document, and the design in the
specification.

The figures come from run R12, ``make signoff`` from a clean checkout on the
ECO stage's layout, which is byte for byte that of run E11 on the routed
database of run R8 (release 1.3), or from R8 itself, where the table names
it, and otherwise from run R2c, whose floorplan, pin bands and grid R8
shares. Run R10 (release 1.2) gave the same figures on the same layout. The
block is not signed off (see Status), so each table names its run. A figure
marked *fast* rests on the kit's SRAM fast view, which is characterized at
-55 C (see Status).

Outline and keep-out
--------------------

The origin is the southwest corner of the outline. The core is inset by
10.08 um at the east and west edges and by 11.34 um at the north and south.

====================  ==========================================  ====
Item                  Value                                       Run
====================  ==========================================  ====
outline               2265.12 x 1617.84 um                        R2c
keep-out              453.12 um square, x 1812.00 to 2265.12 um,  R2c
                      y 1164.72 to 1617.84 um
====================  ==========================================  ====

The keep-out holds a placement blockage and an obstruction on each layer
from Metal1 to TopMetal1, and the block's TopMetal1 straps stop below it. A
query of R2c's GDS over the keep-out finds no metal, via or cell of the
block. The only shapes there are the NWell and pSD of the cells in the rows
along its west edge, which reach 0.24 um into it between y = 1164.7 um and
y = 1368.2 um. The floorplan now keeps cells one site (0.48 um) short of
that edge, so a layout built since leaves the square empty; R2c and R3
predate it. The aging monitor and its wiring may use the square on any layer.
The monitor is reached from outside the block, across the north or east
edge.

The hand-off abstract blocks Metal1 to TopMetal1 over the outline less the
keep-out, so the chip's tools see the square as free. ``make handoff`` checks
the abstract for this, for its pins against the layout and for TopMetal2.

Pins
----

Signal pins are on Metal3 on the east and west edges (0.72 x 0.20 um) and on
Metal4 on the south edge (0.20 x 0.72 um). The north edge has no pins. The
floorplan holds each group to its band, and the pin placer picks the tracks
inside it, so the exact places can move from run to run (the hand-off
abstract has the final ones). Positions are pin centres along the edge.

=====================================  =====  ======  =====  =====================  =====================
Ports                                  Side   Layer   Pins   Band (um)              R17f pins (um)
=====================================  =====  ======  =====  =====================  =====================
``clu0_*``                             west   Metal3  98     y 16 to 401            y 18.48 to 398.16
``clu1_*``                             west   Metal3  98     y 411 to 805           y 411.60 to 804.72
``clu2_*``                             west   Metal3  98     y 815 to 1210          y 882.00 to 1207.92
``clu3_*``                             west   Metal3  98     y 1220 to 1601         y 1221.36 to 1597.68
``hit_*``                              east   Metal3  156    y 406 to 1064          y 408.24 to 1002.96
``core_clk``                           south  Metal4  1      fixed                  x 966.24
clocks, resets, ring and test ports    south  Metal4  55     x 15 to 519            x 15.36 to 405.12
=====================================  =====  ======  =====  =====================  =====================

Each stream enters in the band of its lane, lane 0 at the south, and the hit
pins stop 100 um below the keep-out. In R17f the south ports lie as follows:

=======================================  =====================
Ports                                    R17f pins, x (um)
=======================================  =====================
``scan_in[15:0]``, ``scan_en``           15.36 to 69.12
``core_rst_n``                           243.84
``test_mode``                            257.28
``scan_out[15:0]``, ``ring_rst_n``       277.44 to 398.40
``ring_clk``                             284.16
``ring_in_*``, ``ring_out_*``            287.52 to 405.12
=======================================  =====================

The block puts no antenna diode on its ports. In R19's GDS, measured with
``make check-antenna``, the block's own wire already takes 200.0 to 204.5 of
the kit's cumulative ratio of 200 at the first gate behind three stream
inputs (``clu2_data[77]``, ``clu3_data[40]`` and ``clu3_data[57]``, each into
a hold delay cell), and every stream input joins its first gate without a
driver in the block. The chip's wire to a port adds to that ratio, so the
chip must protect its nets to the input ports on its side, with a diode or a
driver that joins the net on the pin's layer.

Clocks
------

``core_clk`` (120 MHz) enters on the south edge on Metal4 at
x = 966.24 um, below the gap between the table and bank columns. The
floorplan places this pin itself, so it does not move between runs. The
pin placer puts ``ring_clk`` (20 MHz) in the south band with the other
south ports. The two clocks have no phase or frequency relation. All
crossings between them lie inside the block and pass through its
synchronizers, so the chip has no path that goes from one clock to the
other through the block. ``ring_clk`` may stop while no frame or access is in
progress and no reset is held. The clock structure itself is described in the
specification, section Clock tree.

The port budgets (see Port budgets) are counted from the clock edge as it
reaches the block's registers at their mean insertion delay. The chip should
therefore clock the registers that exchange data with the block at the
arrival of the clock at the block pin plus this mean. The mean takes each register's
arrival midway between its early and late value, with the long-life derates
of the corner (aged at slow), on the extraction of R2c's final layout with
the kit's nominal RC. SRAM clock pins are left out of it.

=========  ========================  =========  ==================  ===========
Clock      Corner                    Mean (ns)  Registers (ns)      Run
=========  ========================  =========  ==================  ===========
core_clk   slow, 1.08 V, 125 C       2.129      1.897 to 2.384      R2c
core_clk   typical, 1.20 V, 25 C     1.353      1.219 to 1.500      R2c
core_clk   fast, 1.32 V, -40 C       0.948      0.847 to 1.055      R2c, *fast*
ring_clk   slow, 1.08 V, 125 C       1.263      1.151 to 1.438      R2c
ring_clk   typical, 1.20 V, 25 C     0.797      0.757 to 0.925      R2c
ring_clk   fast, 1.32 V, -40 C       0.557      0.517 to 0.653      R2c, *fast*
=========  ========================  =========  ==================  ===========

The latest sinks with late arrivals, which the clock limits apply to, are in
the specification, section Clock tree. The block was timed with a setup
uncertainty of 0.25 ns on ``core_clk`` and 1.5 ns on ``ring_clk``, and 0.05 ns
for hold on both. The jitter of the clocks at the block pins must fit
within these.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
inside the block through a two-flop synchronizer on the clock that each one
serves, so the chip may drive each from any clock domain as long as it does
not glitch.
Within the block only the wire from each pin to its synchronizer is timed,
to one period of that clock. What each reset clears and keeps is given in the
specification, section Resets, and what the ports show is given in the
interface document, section Resets. The minimum lengths are:

=========================  ===================================
Reset                      Minimum length
=========================  ===================================
``core_rst_n`` alone       8 ``core_clk`` cycles
``ring_rst_n`` alone       4 ``ring_clk`` cycles
both together              4 ``ring_clk`` cycles of overlap
=========================  ===================================

Both clocks must run while a reset is held. The lengths are counted in their
cycles, and the core side takes the edge-aligned core reset, the ring reset
and the combined reset of the core registers through flops on ``core_clk``.
At power-up both resets must be asserted together, which is the only way to
bring CONTROL, THRESHOLD, TAG_STEP and the counters to their reset values.

The specification sets no release order, and none is needed. If the core is
released first, the streams run with the registers at their reset values,
and the block takes no frame until the ring is released. If the ring is
released first, the block refuses frames addressed to it until shortly after
the core reset rises (interface document, section Where requests meet), and
the ring master retries them. The ring master therefore sends its first frame to the
block after both resets have risen.

Port budgets
------------

The budgets are the time left outside the block, at the slow corner, counted
from the clock as described under Clocks. The minimum is 0 ns on all ports,
so an input may change right at the clock edge, and so may an output. Inputs
are taken to be driven by an ``sg13g2_buf_4`` and outputs to see 10 fF, so the
chip should buffer each port close to its pin.

=======================================  ========  =========  ==========  ==========
Ports                                    Clock     Direction  Functional  Shift (ns)
                                                              (ns)
=======================================  ========  =========  ==========  ==========
``cluN_valid``, ``cluN_data``            core_clk  in         3.75        3.75
``cluN_ready``                           core_clk  out        3.75        3.75
``hit_ready``                            core_clk  in         3.3         3.75
``hit_*`` outputs                        core_clk  out        3.3         3.75
``ring_in_*``                            ring_clk  in         25          25
``ring_out_*``                           ring_clk  out        25          25
``scan_in[14:0]``                        core_clk  in         1.0         10
``scan_out[14:0]``                       core_clk  out        3.75        10
``scan_in[15]``                          ring_clk  in         25          10
``scan_out[15]``                         ring_clk  out        25          10
=======================================  ========  =========  ==========  ==========

The shift column applies with both clocks at the shift rate (see Scan).
``scan_en`` and ``test_mode`` are held at 0 in the functional mode and at 1 in
shift, so their transitions are not timed in either mode. The short
functional budget on the core scan inputs is there because the first
register of each core chain captures on the falling edge.

Register ring
-------------

The block is one node of the chip's register ring, clocked by ``ring_clk``.
It is joined into the daisy chain by taking ``ring_in_data`` and
``ring_in_valid`` from the previous node's outputs and driving the next node
from ``ring_out_data`` and ``ring_out_valid``. Both outputs come from
registers, and the block passes each byte on one ``ring_clk`` cycle after
it arrives, so it adds one cycle to the ring's length. The ring port
budgets (see Port budgets) must cover the chip's wiring to the two
neighbouring nodes and the skew of ``ring_clk`` between them. While
``ring_rst_n`` is low the block drops the bytes it receives and holds
``ring_out_valid`` low, so a ring reset of the block cuts the ring for the
nodes after it until the reset ends.

The node number is the ring node's ``NODE`` parameter at its default,
8'h01. ``colyton_cpe`` does not pass it up as a parameter, so the hardened
block always answers to node 1, and no other node on the ring may use that
number. Frames, refusals, the split read and the idle time after an accepted
frame are given in the specification, section Configuration ring, and in the
interface document, section Ring.

Scan
----

Scan is full scan with 16 chains. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``. Chains 0 to 14 hold the ``core_clk`` registers and chain 15
the ``ring_clk`` registers alone, so no chain crosses between the clocks and
each clock shifts only its chains. The registers on the inverted SRAM clock
lead their chains, so each chain moves one bit per cycle without lockup
latches. The chains are stitched by placement after global placement.

=========  ========  ==================  ===================
Chains     Clock     Registers each      Falling-edge
                     (R8)                registers each (R2c)
=========  ========  ==================  ===================
0 to 14    core_clk  472 to 474          17 or 18
15         ring_clk  105                 0
=========  ========  ==================  ===================

To shift, the tester sets ``test_mode`` and ``scan_en`` high, holds both
resets high, and runs the clocks at 25 MHz. With ``test_mode`` high both
reset synchronizers are bypassed, so the reset pins act directly on the
registers, and with ``scan_en`` high the clock gates are open. Only the
functional and shift modes are timed. The SRAMs are not in the chains (see
SRAM pins).

Power feed
----------

The block's supply pins are its TopMetal1 straps. They run north to south
over the height of the core and alternate between VSS and VDD.

=====  ======  ==========================  =========  =====  =================================
Net    Straps  First centre, x (um)        Pitch      Width  Extent
                                           (um)       (um)
=====  ======  ==========================  =========  =====  =================================
VSS    30      23.68                       75.6       2.2    core height, except six straps
                                                             that stop at y = 1163.08 um,
                                                             below the keep-out
VDD    30      61.48                       75.6       2.2    as VSS
=====  ======  ==========================  =========  =====  =================================

The chip's TopMetal2 straps must cross them east to west at the same pitch,
with the rows of each net starting as far from the south edge as its first
TopMetal1 strap lies from the west edge, and connect to the block at each
crossing with a TopMetal1 strap of the same net.

=====  =====================  ======  =================  ====
Net    First row, y (um)      Rows    Crossings (feeds)  Run
=====  =====================  ======  =================  ====
VSS    23.68                  21      600                R2c
VDD    61.48                  21      594                R2c
=====  =====================  ======  =================  ====

The static IR figure of the sign-off configuration assumes a feed at each
of these crossings. A coarser chip grid needs the figure measured again with
the chip's feed points.

Static IR drop must stay within 2% of the supply on each rail for the chip as
a whole (the specification, section Floorplan). The drop of the chip's grid
down to the crossings and the drop of the block's grid below them add, so the
two share that limit. We take 0.5% of the supply (6 mV) for the block, which
leaves 1.5% (18 mV) to the chip's grid from its pads to the crossings. The
drop of the block alone, fed at all crossings with the workload power at the
typical corner, was 1.49 mV (0.12%) on VDD and 1.21 mV (0.10%) on VSS in runs
R8, R10 and R12, under a third of its share. This is an estimate, because
the SRAMs enter the analysis as abstracts without their internal grid. The
sign-off command holds the block to the whole 2%, so the 0.5% share rests on
this figure.

Nothing of the block is on TopMetal2. In R12 the TopMetal2 check finds no
shape and no pair under the kit's rule TM2.bR, which the chip's straps must
keep among themselves. Two TopMetal2 lines must be at least 5 um apart where
one of them is wider than 5 um and they run side by side for more than
50 um.

================================  ===============================  ====
Figure                            Value                            Run
================================  ===============================  ====
power on the workload, typical    35.4 mW, estimate                R12
static IR drop, VDD / VSS         1.49 mV / 1.21 mV, estimate      R12
TopMetal2 shapes                  0                                R12
================================  ===============================  ====

SRAM pins
---------

The eight kit SRAMs sit inside the block with their test and delay pins tied
off in their wrappers, so the chip has nothing to connect to them.

=====================================  ==========  ================================================
SRAM pins                              Tied to     Reason
=====================================  ==========  ================================================
``A_DLY``, ``B_DLY``                   1           the kit's datasheet makes this setting mandatory
``A_BIST_EN``, ``B_BIST_EN``           0           the functional ports are in use
other ``*_BIST_*`` pins                0           unused
``A_BM``, ``B_BM``                     all ones    whole 32-bit words are written
bank ``A_REN``, ``B_WEN``, ``B_DIN``   0           port A only writes and port B only reads
=====================================  ==========  ================================================

The block has no memory test. The SRAM contents are outside the scan chains,
the tables can be written and read back over the ring, and the banks can only
be exercised through the streams and the hit port.

Status
------

The block is not signed off. Release 1.3 is run R12, every step of ``make
signoff`` on a clean checkout, whose ECO stage added 77 cells and resized 60
on the flow's routed database and left every clock wire as the flow drew
it. The flow's databases and the ECO's layout came out byte for byte as
those of runs R8 and E11, which release 1.2 (run R10) handed over. The
sign-off command's verdict was SIGNOFF OPEN: 27 groups passed, and goals
stayed open on the latency bound of the bench, an open item. The own clock
check failed only on its trunk layer item. These are its results, which
equal R10's:

=================================================  ========================================================
Check                                              R12 result
=================================================  ========================================================
routing                                            0 violations, opens or shorts; no net over the antenna
                                                   ratio
sign-off timing (slack, clocks, electrical,        setup +0.039 ns at slow, aged (a bank's read data to
corners, parasitics, exceptions, constraints)      its capture register). Hold +0.105 ns, *fast*. No data
                                                   pin over the slew limit (worst 0.998 ns at slow).
                                                   Clock group passes, every port buffered
clock check, both modes                            insertion, skew and slew within their limits. Trunk
                                                   wire on Metal2 and Metal3 (specification, section
                                                   Clock tree)
power and static IR drop                           35.4 mW on the workload at typical, estimate;
                                                   0.12% on VDD and 0.10% on VSS
DRC and LVS                                        DRC passes; LVS passes with the SRAMs as black boxes
function (bench, coverage, mutants, equivalence,   pass; 24 of 23,655 equivalence points rest on random
gate simulation, crossings)                        cycles rather than a proof
scan shift simulation on the final netlist         passes on all 16 chains
TopMetal2 check                                    no shape, TM2.bR met
hand-off abstract check                            keep-out open and nothing of the layout in it,
                                                   606 pins as built, supply pins on TopMetal1 only
=================================================  ========================================================

R12 was not one uninterrupted run. The flow, the ECO and the own checks came
from a first ``make signoff``, whose sign-off run was stopped; the sign-off
run was then started on its own in the same clone, and the extended clock
check and the hand-off were run by hand after it, with no flow or ECO input
changed in between. The clock check's trunk report measures the rule's
spacing, including the SRAMs' pins and obstructions, and R12 found no shape
within 0.42 um of the double-width trunk wire. The LVS compares the SRAMs
as black boxes, so it does not cover them. Release 1.1 (run R8) handed over
the flow's database itself, with setup at -0.439 ns and 249 slew pins.

The kit gives the SRAM fast view at 1.32 V and -55 C only, while the
standard cells' fast corner is at 1.32 V and -40 C. The flow, the clock check
and the sign-off command pair the two in the fast corner. A figure marked
*fast* therefore rests on SRAM timing 15 C colder than the corner, and so do
the hold of the SRAM inputs and read-data capture at the fast corner and the
read-data window at fast in the specification, section Clocks. The difference
has not been measured, because the kit has no SRAM view at -40 C.
