Fill after routing: me_core routed, with late SRAM clocks
=========================================================

Run 020's fixes: fill is placed after the antenna rounds, and a round no longer
legalizes. Global routing was unchanged (443 overflowing cells), so the guides were
those of run 020. ``me_core`` went through detailed routing, final, GDS and a full
``signoff run`` (folder ``build/signoff/me_core_try``).

=======================================  ===========  ===========
figure (me_core)                         run 020      run 021
=======================================  ===========  ===========
violations after the first pass          15           1
antenna nets after the first pass        206          205
diodes inserted                          392          391 (two rounds)
violations at the end                    stopped      3 (Metal5 shorts)
antenna nets at the end                  stopped      1 (ratio 215 of 200)
detailed route stage (min)               stopped      32
design area, routed (um2)                             3,185,752
=======================================  ===========  ===========

The shorts that remain lie where run 020's did, on the Metal5 stripes over
``u_ref_half1`` 17 um from its pin edge::

    violation type: Short
        srcs: net:VDD_ME net:net50163
        bbox = (409.4800, 841.7500) - (409.6800, 843.5500) on Layer Metal5

The sign-off run showed a worse fault. Eight of the 13 SRAMs had their clock up to
6.6 ns after the registers' (slow corner, extracted)::

    u_ref_quarter.u_macro/B_CLK arrival 9.490546
    u_ref_half0.u_macro/B_CLK arrival 8.252011
    u_ref_full0.u_macro/B_CLK arrival 7.047829

against 2.6 to 2.9 ns at the registers. The tree builder delays the SRAMs' branch to the
registers' latency with a chain of buffers, and legalization put the chain's buffers in
the channels on both sides of the west column's SRAM stack, so that each hop was routed
round the stack::

     3    0.819    0.085    0.178    1.848 ^ clkbuf_3_0_1_clk/X (sg13g2_buf_16)
                   1.530    0.805    2.653 ^ delaybuf_143_clk/A (sg13g2_buf_16)

This is the 8.1 ns that the global-route stage's own estimate had shown in run 020, and
that a separate session from the guides had not: that session's estimate was the wrong
one. The late SRAM clocks gave 1,469 hold misses (-5.67 ns at ``B_DIN[16]`` of the
quarter-resolution SRAM) and 1,481 setup misses (-5.80 ns). Routing detours round the
SRAM stacks, which placement does not see, left 329 pins over the slew limit (7.67 ns
at worst) and 94 nets over 300 fF.

The run also found faults of its own kind: the bench judged the outputs at the first
clock edge of the reset, before a reset synchroniser that starts low has passed on any
edge (gatesim failed from every random start); the scan chains were not declared as
inserted (equiv and rtl compared the shift paths); bit 29 of ``mv_data``, which only the
top's edge stage sets, was reported as a constant output; and 24 of 30 mutants were
caught at this level, short of 85%.

Fixes for run 022: the SRAM branch of the tree is not delayed (``-delay_buffer_derate
0``) and gathers only one macro's pins (``-macro_clustering_size 4``, 100 um); the
2P_256x32 SRAMs keep 35 um along their pin edge free of Metal5 stripes; global routing
repairs slew, capacitance, setup (four passes) and hold on its own parasitics, with
incremental rerouting; the bench judges reset outputs from the second edge in reset and
asserts both resets 100 ps after time zero; the configurations declare the scan chains
and the constant bit.
