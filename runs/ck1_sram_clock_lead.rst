CK1: SRAM clock pins ahead of their capture registers
=====================================================

After R6's tree the worst paths apart from the merger were the bank read
captures. Timed on G1's global route with placement estimates,
``u_bank1/u_sram/B_DOUT[31]`` to ``u_bank1/read_capture[31]`` missed by
0.183 ns: the SRAM takes 7.457 ns from its clock to its data at the slow
corner, aged, and its clock pin was reached through 13 padding buffers at
2.695 ns, while the capture registers behind their own buffer were reached at
2.101 ns. The wrappers are built so that the capture registers are clocked
after the SRAM, and the balancing step had undone that: it padded every
branch, the SRAM's too, towards the block's latest sink.

The SRAM inputs were not near their limit (same timing)::

    u_bank2/u_sram/B_MEN    slack 1.502 ns
    u_bank2/u_sram/A_MEN    slack 2.052 ns
    u_bank0/u_sram/A_DIN[27] slack 2.889 ns

Fix
---

``flow/clock_balance.tcl`` pads towards the latest register and aims every
SRAM clock pin ``sram_lead`` ahead of it. CK1 ran ORFS's tree step with this
change on R6's placement (four threads):

====================  ===================  ===================  ==========
Tree                  SRAM pins, latest    Registers, latest    Skew
====================  ===================  ===================  ==========
R6 (no lead)          --                   2.576 ns             0.437 ns
CK1, lead 0.4 ns      2.181 ns             2.576 ns             0.680 ns
CK1, lead 0.25 ns     2.312 ns             2.576 ns             0.521 ns
====================  ===================  ===================  ==========

These are the balancing step's own estimates at the slow corner. A lead of
0.4 ns put the earliest SRAM pin 0.68 ns before the latest register, over
the 0.6 ns skew limit, which counts SRAM pins too, so the committed lead is
0.25 ns. After the tree's repair the block stood at -0.013 ns of setup and
+0.081 ns of hold with 699 hold buffers, where R6 stood at -0.188 ns and
+0.081 ns. CK1 was not taken further; R8 runs the change through the flow.
