S2: a registered front per column for the prefetch readers
==========================================================

Study S1 took the head pointer's select off the reader-to-merger paths with a
registered front of four words per reader, but it kept all sixteen words in
the store behind the front and added about 1,400 synthesized cells a reader.
S2 keeps a registered front and cuts the store to twelve words, so a reader
holds the same 512 data flops as before. It has fewer cells than the present
reader and about the same area, and no reader-to-merger path fails at
placement.

How it works
------------

Words are written into the twelve-entry store in arrival order, entry n in
row n / 4 and column n mod 4. Each column has one front register, which holds
the oldest word of that column. The word after it in the same column is one
row further on in the store. A word four or more places behind the head is
never overwritten, because the buffer never holds more than 16 words, so that
next word is always there when the front register needs it.

When the merger takes the word of a front register, the register loads the
next word of its column, from the store or from the bank when that word is
just arriving. The value does not depend on the take, so the take, which
reaches the reader late, only drives the four clock gate enables
(``take > position``). The merger sees the front registers in age order
through one AND-OR, selected by ``head_column``, a one-hot copy of head mod 4
in its own register. Where fewer than four words are stored, the arriving
word is shown in place of the first missing one, as before.

Two other forms were placed on the way. S2a keeps S1's select, the rotated
row behind the front followed by a 5:1 select by the take, with the
twelve-word store. S2b shifts a four-word front by the take with one-hot
selects that fold in the head's rotation. Both move the failure to the take's
round trip: from the reader's ``words_at_least`` to the merger, where the take
leaves after about 5 ns, and back through the select into the 128 front
registers of the reader. In S2a 444 of the block's 512 front registers
failed, by up to 2.06 ns, and in S2b all 512, by up to 1.80 ns.

The bench cannot see inside a reader, so the RTL carries a reference queue
of the stored words and four assertions: each word shown to the merger and
each stored word behind the front equals the queue's, ``head_column`` follows
head, and ``held`` is the thermometer of the stored words. Each one failed on
a planted fault in a copy of the project: a row behind the front one too
late, every arriving word written one entry ahead of the tail, the head
column a cycle late, and the stored count raised by the read in flight.

Results
-------

All figures were taken in one session with the same tools and the flow of
commit 54242d0, at the slow corner aged with ideal clocks and placement
parasitics. RTL is the present
RTL placed again, which reproduced R2c closely (R2c: -2.094 ns, -494.21 ns,
57,685 cells). S1's placed figures are from its record and were taken at 10%
overflow with one net kept out of the resizer. S2 was placed twice with the
same logic: run 1 before a last edit that gave ``head_column`` its own name
(synthesis had merged the per-position copies into these four flops) and
dropped four unused ``held`` bits, run 2 with the RTL as it stands.

=======================================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                                   RTL          S1           S2a          S2b          S2, run 1    S2, run 2
=======================================  ===========  ===========  ===========  ===========  ===========  ===========
bench, 12 runs, 4.000 words, 13 cycles   pass         pass         pass         pass         pass         pass
cells a reader, unit alone (SLOTS 16)    2,410        3,852        3,367        2,863        2,311        2,313
cells a reader, in the block             2,462-2,474  about 3,860  3,356-3,468  2,790-2,865  2,331-2,336  2,238-2,354
block synthesized, cells                 42,728       48,554       46,911       44,544       42,038       41,967
block synthesized, area (um2)            672,825      743,057      707,892      689,878      670,114      672,477
placed cells                             57,705       64,025       62,204       60,573       56,626       56,568
utilization, core less keep-out          53.7%                     54.9%        54.7%        53.6%        53.7%
placed WNS (ns)                          -2.128       -0.134       -2.691       -1.937       -2.003       -2.531
placed TNS (ns)                          -450.08                   -1,264.62    -833.05      -308.56      -773.75
failing endpoints                        769                       1,279        1,087        597          817
reader-to-merger endpoints failing       223                       0            18           0            0
worst reader-to-merger path (ns)         -2.128       +0.336       met          -0.531       met          met
front registers failing, worst (ns)                                444, -2.060  512, -1.796  0            0
endpoints in readers and merger          240, -2.128               628, -2.691  623, -1.796  161, -2.003  72, -0.977
endpoints in lanes and slot table        529, -1.962               651, -2.449  464, -1.937  413, -1.544  745, -2.531
=======================================  ===========  ===========  ===========  ===========  ===========  ===========

Coverage of the final RTL is 99.7% of lines (682 of 684) and 98.9% of
branches (275 of 278), and 28 of 30 mutants and 20 of 20 control mutants are
caught, as before. The logs of all twelve bench runs are identical to those
of the present RTL apart from file paths and run times, and ``make
bench-slots`` passes at 12, 16 and 32 slots with the same latency figures.
The floorplan check and the scan shift simulation pass on the placement of
run 2 (7,123 scan registers in 16 chains). The size check counts the
synthesized netlist without buffers and ties and passes with 41,967 cells of
the 60,000 allowed. Unit counts come from ``scripts/unit_sizes.yosys.tcl``
and block counts from the flow's synthesis report. In the block the lane
front ends, the slot table and the merger also moved by up to 300 cells
between runs, although their RTL did not change.

The worst placed paths of run 2::

   u_lane0/u_front/s2_tag[11] -> u_slots/g_slot[8].tag_above[3]    -2.531
   u_lane0/u_front/s2_tag[11] -> u_slots/g_slot[7].tag_above[3]    -2.459
   u_lane0/u_front/s2_tag[11] -> u_slots/g_slot[7].tag_above[15]   -2.452
   u_lane0/u_front/s2_tag[11] -> u_slots/g_slot[7].tag_above[6]    -2.437
   u_lane0/u_front/s2_tag[11] -> u_slots/g_slot[8].tag_above[4]    -2.424

In run 1 the worst were the merger's own packing paths
(``u_merger/skid_valid`` to ``u_merger/hit_data[110]``, -2.003 ns), and the
lanes' paths into the slot table stopped at -1.544 ns. The two runs differ
only in register names, yet their lane-to-slot-table paths differ by about
1 ns, through synthesis and placement alone. Those paths are outside the
readers, and they now set the block's placed slack. In every S2 run no path from a reader to the
merger fails. The worst path inside the readers is -0.206 ns in run 1 and
-0.896 ns in run 2, both the take into the reader's own counts.

Run 1 was also taken through the clock tree:

=====================================  ===============  ===============  ===============
After the clock tree and its repair    R2c              S2b              S2, run 1
=====================================  ===============  ===============  ===============
setup after setup repair (endpoints)   -0.690 (8)       -0.974 (52)      -0.871 (14)
hold buffers                           18               1,333            1,186
setup after hold repair                -0.817           -1.195           -0.958
hold                                   +0.075           +0.063           +0.047
=====================================  ===============  ===============  ===============

The worst endpoint after setup repair is ``u_slots/latency_hold[3]`` in all
three. The hold repair of R2c stopped short of its margin, while both S2
runs reached it with many more buffers, which cost setup slack. The present
RTL was not taken through the clock tree in this session, so it is not known
whether the hold buffers come from the change.

RSZ-2008
--------

None of the five global placements of this study stopped. S1's stop was
reproduced from its own placement database with the rebuffer's debug trace.
It stops on net ``u_merger/_02810_``, driven by ``u_merger/_07858_/Y``
(``sg13g2_inv_4``), a select of the merger's word packing with 29 loads, in
the first timing-driven iteration at 63% overflow. At that point 14 of its
loads sit on the same point (1787.27, 1054.37 um) at the northwest corner of
the merger's region, and the others along its west edge. The Steiner tree
joins coincident loads without any wire between them, and the rebuffer can
place a buffer only on a wire, while it keeps only junction options within
the fanout limit (8, from ``set_max_fanout`` and the library). The ninth
coincident load therefore leaves no option, and the wire above reports "wire
step options empty". The tool cannot handle more coincident sinks than the
fanout limit, and the merger's region, which keeps these cells inside it,
is where they came together. OpenROAD issue 9099
reports the same stop for an unfixable port load, which is a different
case. No flow change was made.

What failed or went unchecked
-----------------------------

Placed setup still fails at -2.531 ns, on the lanes' paths into the slot
table. S2 was not routed, and sign-off's timing, gate simulation,
equivalence and layout checks were not run on it. The specification's
Sizes section still gives the readers' R1 figures, and its Banks, prefetch
and merger section does not describe the front.
