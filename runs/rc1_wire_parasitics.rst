RC1: wire parasitics fitted to sign-off's extraction
====================================================

Every routed run so far ended with about 550 data pins over the 1 ns slew
limit at the slow corner (R4: 534, worst 2.062 ns at ``u_merger/_08365_/B_N``),
although the flow's drive repair at global route had left none. The flow
estimates wire load from the platform's per-layer table, and that table is far
from what sign-off extracts.

Cause
-----

R4's worst net, ``u_merger/net14502``, joins a placement buffer at
(1296, 557) to one gate at (1786, 781). Its half perimeter is 714 um, and the
router took it 1,193 um, 703 um of it on Metal5, around the SRAM rows. The
same net read from the routed database under each source of parasitics:

=============================================  ==================  ===============
Parasitics, slow corner                        Wire capacitance    Slew violators
=============================================  ==================  ===============
sign-off's extraction (R4)                     0.324 pF            534
platform table, placement estimate             0.124 pF            0
fitted table, placement estimate               0.136 pF            115
=============================================  ==================  ===============

``scripts/fit_parasitics.py`` fits resistance and capacitance per layer to
the extracted totals of all 59,037 routed signal nets of R4 (least squares on
each net's routed length by layer and its via count). The fit against the
platform's table:

========  ===============  ==================  ====================
Layer     Platform, fF/um  Fitted, fF/um at    Resistance, ohm/um,
                           slow (x 1.12)       platform / fitted
========  ===============  ==================  ====================
Metal2    0.169            0.169               2.54 / 0.435
Metal3    0.183            0.181               1.54 / 0.440
Metal4    0.166            0.178               0.63 / 0.434
Metal5    0.086            0.201               0.68 / 0.440
via       2 ohm            20.1 ohm            (sign-off: 20)
========  ===============  ==================  ====================

Metal5, where the long nets between the channels and the merger run, carries
less than half of its extracted capacitance in the platform's table, while
the lower layers' resistance is four to six times too high. A net of 700 um
on Metal5 was thus repaired against a third of its routed load.

The fix
-------

``flow/parasitics.tcl`` holds the fitted values at nominal capacitance and
gives each corner sign-off's scale (1.12 at slow, 0.88 at fast), and
``LAYER_PARASITICS_FILE`` points every ORFS stage, the placement report and
the ECO at it. The clock's placement estimate keeps the platform's value,
with which its tree was built.

Runs
----

RC1 is the flow of commit f26cc97 (the RTL of run R5) with the fitted table,
on four threads beside R5, which runs the same commit with the platform's
table. At global route the fitted table shows the drive repair more than
twice as many nets over the limit:

=========================================  ================  ================
Global route, slow corner                  R5 (platform)     RC1 (fitted)
=========================================  ================  ================
nets over the slew limit before repair     91                226
buffers inserted, cells resized            83, 30            174, 111
setup WNS after repair                     -0.151 ns         -0.212 ns
failing endpoints after repair             129               87
hold buffers after the tree                1,281             687
hold buffers at global route               64                4
=========================================  ================  ================

RC1 was stopped in its first detailed-route iteration to leave the cores to
R5 and to run RC2, so it has no routed figures. Setup at the two runs' global
route is not comparable, because each is timed on its own table.
