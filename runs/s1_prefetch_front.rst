S1: a registered front for the prefetch readers
===============================================

The worst setup paths of R1 and of the placements R2 to R2e start at a
prefetch reader's head pointer and end at the merger's output or skid
registers. Placed in R2 (slow corner aged, ideal clocks)::

   u_prefetch3/head[1]/Q          0.524
   select buffers, fanout 5, 8, 8  4.222
   window mux (a21oi ... o21ai)    6.335
   u_merger packing (a22oi, nand4) 8.406
   wire buffers to the merger      9.427
   u_merger/hit_data[103]/D       10.832   required 7.717, slack -3.115

The head pointer selects the four oldest of sixteen stored words through a
rotation of columns and rows, and the merger packs those words into the beat
in the same cycle, 700 um away.

S1 gave each reader a registered front: the four words the merger sees come
from registers, refilled by the number of words taken (a 5:1 select per
position over the front and the stored words behind it). The arriving word
still passes straight through when fewer than four are stored, so an event's
last hit costs no cycle. ``s1_prefetch_front.patch`` is the change against
the RTL of commit 6d58d3d. It was built and measured in a copy of the
project and is not in the RTL.

=============================================  ============  ============
Figure                                         RTL           S1
=============================================  ============  ============
bench, every run                               pass          pass, logs
                                                             identical
workload rate, latency                         4.000, 13     4.000, 13
coverage lines, branches                       99.7%, 98.9%  99.7%, 98.9%
mutants                                        28/30, 20/20  28/30, 20/20
cells each reader (synthesized)                about 2,470   about 3,860
block area synthesized (um2)                   672,825       743,057
placed cells                                   56,786        64,025
placed WNS, slow aged, ideal clocks            -3.115        -0.134
worst reader-to-merger path placed             -3.115        +0.336
=============================================  ============  ============

A variant without the pass-through of the arriving word failed the workload
(3.65 words a cycle, 16 cycles). With S1 the timing-driven global placement
of the flow stops on one merger net (RSZ-2008, "wire step options empty"),
which the placement above avoided by keeping that net out of the resizer in
a copy of the flow's hooks. S1 is not landed: it needs that stop fixed, and
its 64,025 placed cells are above the 60,000 that the size check allows.
Cutting the store to twelve words behind the front would give back about 128
flops a reader.
