First synthesis of both levels
==============================

The first synthesis of the full RTL kept the hierarchy of every module and gave
``me_core`` 78,096 cells against the specification's estimate of 27,000 switched cells.
The top gave 2,089 cells against its estimate of 4,000. Both counts come from the
``stat`` report of ``1_synth.v`` at the slow corner.

======================================  ===========  ===========
figure                                  me_core      unadilla_me
======================================  ===========  ===========
cells                                   78,096       2,089
buffers from ABC                        4,978        30
cells without buffers                   73,118       2,059
flip-flops                              10,080       607
clock gates (sg13g2_slgcp_1)            185          18
standard cell area without macros       1,118,322    43,735
======================================  ===========  ===========

Areas are in square micrometers. The top's count leaves out ``me_core``, which it reads
as a black box. The largest units of ``me_core`` were ``me_window`` (18,462 cells),
``me_select`` (12,098), the 72 lanes (168 cells each, 12,096 in all) and the reference
encoder (8,360 with its coders and queues).

A later run flattened the modules below the specification's units (record 002). With
the RTL of run 005, ``me_core`` had 70,819 cells, 5,783 of them buffers (65,036
without), 10,121 flip-flops and 110 clock gates, with 1,061,235 um2 of standard cells.

The partition is therefore about 2.6 times its estimate. At placement its cells take
1,237,611 um2, and with the SRAMs (1,684,343 um2) and the top's cells the two levels fill
61.8% of the top's core against the target of 53% (record 005). The floorplan has not
been resized, because the size is set at RTL freeze.
