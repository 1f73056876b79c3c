S5: a column select register for each word of a prefetch reader
================================================================

In R8's sign-off the two worst setup paths start at a prefetch reader's
column select and end at the merger's beat registers (``hit_data``). The
select is ``head_column``, a one-hot copy of head mod 4 in four registers,
and each bit picks its column's front word for all four word positions, so
one register drives 128 AND-OR inputs. Synthesis named the registers
``g_words[0].rotation``. R8, slow corner aged, sign-off extraction::

    u_prefetch0/g_words[0].rotation[1]/Q   3.126   sdfrbpq_1, 115 fF, 0.60 ns slew
    five buffers (buf_1, buf_2)            5.539
    a21oi, a22oi in the reader             6.456
    merger packing                         9.688
    u_merger/hit_data[113]/D              10.199   slack -0.439

The ECO bars registers from resizing (it would move their clock pins), so
it cannot strengthen the register, only the buffers behind it.

S5 gives each word position its own four select registers, loaded from the
next head rotated by the position, so a select bit drives 32 inputs. The
copies hold equal bits and synthesis merges equal registers, so the
``always_ff`` carries ``keep`` (without it Yosys left the original four; with
it, 16 per reader). The patch is ``s5_select_copies.patch`` against commit
6ed2a34. The reader's assertion on the select now checks each copy; with the
copies loaded from the present head instead of the next one (a cycle late)
in a copy of the project, the bench failed on it::

    Assertion failed in colyton_cpe_tb.dut.u_prefetch1.g_rotation_check[0].rotation_matches:
    select 0001 of word 0 with head 1

The bench passed with the patch (16 of 16 items, 4.0 words a cycle). S5
then ran the flow of commit 6ed2a34 from synthesis to global route (eight
threads, a clean clone) and was stopped there.

=====================================  ===================  ===================
Figure (flow's own estimates)          R8                   S5
=====================================  ===================  ===================
detailed placement, setup WNS / TNS    -1.321 / -153.9 ns   -1.779 / -271.2 ns
cells placed                           57,142               57,830
after the tree, repaired               -0.013 ns            -0.080 ns (4 ends)
hold buffers after the tree            699                  1,516
global route, after the hook           0.000 ns             -0.034 ns (1 end)
worst path through a select register   +0.061 ns            +0.052 ns
after the tree (placement estimates)
=====================================  ===================  ===================

The select paths gained nothing. After the tree the worst of them in S5
still passes through four buffers and an inverter before the reader's
AND-OR::

    u_prefetch3/g_words[2].rotation[2]/Q   3.506   sdfrbpq_1, 68 fF
    buf_1 (8 loads, 95 fF, 0.61 ns slew)   4.211
    buf_1, inv_1, buf_1                    5.920
    a21oi, a22oi in the reader             6.459

Synthesis maps the AND-OR through an inverted select, and the flow's repair
builds the fanout tree from size-1 buffers whatever the register count, so
the select still costs about 2.4 ns from the clock pin. The worst paths at
placement moved elsewhere (lane 0 to the slot table, the take's round trip
into the new select registers), and the tree needed twice the hold buffers.
The patch was not applied. The paths it aimed at are left to the repair of
the buffer trees behind the registers.
