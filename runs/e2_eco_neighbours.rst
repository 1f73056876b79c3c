E2: ECO on R4 with the neighbour nets routed again
==================================================

E2 is ``make eco FLOW_VARIANT=base ECO_THREADS=4`` on R4's final database
(commit d521f07, whose flow scripts are those of the ECO's commit), with one
change to ``flow/eco.tcl``: besides the nets whose pins changed, it removes
the wires of every signal net that has Metal1 or Metal2 wire, or a via down
to them, within 0.5 um of an added, resized or moved cell. It ran beside
run R5 and another flow, so its times are longer than on an idle machine.

Why
---

E1's detailed route on R2c cleared its violations slowly (18,446, 6,767,
5,897 and 4,219 after four iterations of 36 to 45 minutes), and most of them
were Metal2 shorts and spacing. The router leaves kept wires alone in its
first iterations, so a kept wire of another net over the pins of a new or
resized cell stays in conflict until the later iterations rip it up. With the
neighbours' wires gone, their nets are routed with the changed ones from the
start.

The run
-------

The repair and the search for neighbours took 3.8 minutes::

    eco    3.5 min: 828 neighbour nets with wire over changed cells
    eco    3.8 min: 1715 nets to route again, 322 cells added or changed, 0 removed
    eco    3.8 min: estimated: setup -0.427 ns at 77 endpoints, hold 0.051 ns, 53 data pins over the slew limit

=========  ========================  ========================
Iteration  E1 on R2c, violations     E2 on R4, violations
=========  ========================  ========================
0          18,446                    8,566 (19 minutes)
1          6,767                     1,664 (19 minutes)
2          5,897                     1,397
3          4,219                     261
4 to 7     not reached               133, 35, 25, 0
=========  ========================  ========================

The route reached 0 violations 83 minutes in. One antenna round (14 diodes
on 6 nets) and its route followed, and ``eco.txt`` reports no violation of
the router, no antenna net, no clock net routed again and no port without a
buffer. The whole ECO took 136 minutes on four threads.

============================  ===============  ===============  ===============
Figure, func mode             R4, sign-off     E2, ECO's own    E2, sign-off
============================  ===============  ===============  ===============
setup WNS, slow, aged         -1.381 ns        -0.949 ns        -0.949 ns
setup endpoints failing       329              136              136
setup TNS                     -78.9 ns         -18.9 ns         -18.91 ns
hold WNS, fast                +0.081 ns        -0.003 ns        +0.047 ns
data pins over 1 ns slew      534              100              100 (worst 1.405 ns)
pins over the capacitance     1                0                0
clocks group                  pass             --               pass
============================  ===============  ===============  ===============

The ECO added 193 cells and resized 129. Sign-off's figures come from
``signoff run --only slack,electrical,clocks -D variant=base_eco``::

    OPEN  electrical   17 of 19 items passed, 327 s
    OPEN  slack        35 of 36 items passed, 328 s
    PASS  clocks       16 of 16 items passed, 743 s

The ECO reads its own extraction of the routed block. Its setup figures
equal sign-off's, before the repair and after it, while its hold figures are
lower (R4: +0.039 against +0.081 ns).
The worst setup endpoints after the ECO are ``u_merger/hit_data[47]``
(-0.949 ns) and the slot table's ``latency_hold`` (-0.653 ns). The ECO's one hold
miss, ``u_prefetch0/front[125]`` (-0.003 ns), passes in sign-off.

What is still wrong
-------------------

The repair estimated -0.427 ns and 53 slew pins and got -0.949 ns and 100
after routing. It timed the changed nets on placement estimates from the
platform's wire table, which puts Metal5 at less than half of its extracted
capacitance (run RC1), so it under-buffered the long merger nets again.
The ECO now reads the same fitted table as the flow. E2 was not run through
DRC or LVS, and the ECO is not yet part of ``make signoff``.
