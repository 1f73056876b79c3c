CT1 to CT5: the clock trunk on R1's placed block
================================================

These runs built the clock tree stage alone (``do-4_1_cts``) on run R1's
placed database with ``core_clk`` moved to x = 1066 um on the south edge,
below the gap between the table and bank columns, and measured it with
``scripts/check_clock.tcl`` (placement parasitics, slow corner aged). The
check uses the platform's clock wire estimate of 2.5 ohm/um. For calibration,
R1's own tree read 3.144 ns insertion and 0.679 ns skew that way at this
stage, and 2.743 ns and 0.797 ns once routed and extracted.

=====  ===============================================  ==========  ========  =====================================
Run    Tree                                             Insertion   Skew      Note
=====  ===============================================  ==========  ========  =====================================
CT1    root at the pin, six taps, tool tree below each  2.420       1.348     gated branches 0.7 to 1.0 ns later
       tap (``-clk_nets``)                                                    than registers on the same tap; SRAM
                                                                              pins earliest (1.07 ns)
CT2    the same without ``-clk_nets``                   3.757       0.732     the tool buffers the trunk again and
                                                                              adds 222 delay buffers, SRAMs last
CT3    nine taps, two branches                          2.476       1.441     macro rows grouped wrongly, so the
                                                                              halves were split at y = 666 um
CT4    rows grouped by macro overlap                    2.397       1.331     before any balancing
CT5a   CT4 with the balancing step                      2.510       0.381     401 padding buffers; merger tap input
                                                                              0.55 ns slew on a 1.2 mm branch net
CT5b   four branches, Metal4 clock wire estimate in     2.546       0.556     balance itself read 2.171 and 0.293
       the stage                                                              with the Metal4 estimate
CT5c   fanout split of 20 gated root buffers at 16      2.558       0.640     388 padding buffers
CT5    branches at their taps' mean, two roots,         2.745       0.563     balance read 2.323 and 0.301; ring_clk
       ring_clk balanced                                                      skew 0.531 to 0.240 ns
=====  ===============================================  ==========  ========  =====================================

CT1 showed that the tool, given a list of nets, builds each one on its own:
the tree of a tap treats its clock gates as sinks, and the gate with its own
tree then arrives 0.7 ns after the registers beside it. Without the list
(CT2) the tool balances, but by buffering our trunk again and delaying every
branch to the SRAMs' late pins. We kept the list and wrote the balancing
ourselves (``flow/clock_balance.tcl``): it walks down from the taps and puts
a chain of ``sg13g2_buf_4`` in front of every branch whose latest sink is
more than 0.1 ns early.

The platform's clock wire estimate is five times the resistance of a trunk
at double width on Metal4 or Metal5, so the long trunk nets looked slow
(0.55 ns at the merger tap) and the balance padded the other taps to match.
From CT5b the stage estimates clock wire as Metal4. The checks above still use
the platform's figure, and with R1's calibration of 0.40 ns the routed
insertion delay should come out near 2.3 to 2.4 ns. Skew only settles once
routed: run R2 is the first to route this tree.

The tool's root buffer on a gated clock of 96 registers drove 16 buffers, as
in R1. The balancing step now splits every clock net with more than eight
loads by position.
