Both levels routed clean, with detoured nets left in me_core
============================================================

Run 021's fixes went into ``me_core``: the SRAMs' branch of the clock tree is not
delayed to the registers (``-delay_buffer_derate 0``, one macro a cluster), the
2P_256x32 SRAMs keep 35 um along their pin edge free of Metal5 stripes, and fill follows
the antenna rounds. The partition was rebuilt from the grid on, routed, and its views
written (one session a corner); the top was then built from synthesis to GDS on them,
with its registers balanced to the partition's insertion delay (derate 1.0) and a diode
at each of the partition's 182 boundary gates.

=======================================  ===========  ===========  ============
figure                                   me_core 021  me_core 022  top 022
=======================================  ===========  ===========  ============
worst setup slack after tree (ns)        -0.280       -0.247       +0.609
worst hold slack after tree (ns)         0.011        0.008        0.038
global route overflow                    443          159          0
violations after detailed routing        3            0            0
antenna nets after the rounds            1            0            0
diodes inserted (rounds)                 391          301          2 (+182)
detailed route stage (min)               32           29           2
design area, routed (um2)                3,185,752    3,182,047    5,605,229
=======================================  ===========  ===========  ============

The partition's clock now reaches the registers at 2.08 to 3.54 ns at the slow corner
(mean 2.43 ns), 0.98 to 2.04 ns at the fast one (mean 1.16 ns), from the clock pin's
clock tree path arcs of its timing views; these are the figures the top's tree balanced
its registers to.

Two attempts in this run failed and were taken out again:

* Repair on global-route parasitics (``repair_design``, then setup and hold) had not
  finished the first ``repair_design`` pass after 25 minutes on 86,671 nets and was
  stopped.
* A second ``report_clock_skew`` in the global-route session stopped OpenROAD with an
  assertion in ``sta::ClkSkews::reportClkSkew``; the stage reports the skew once.

An ECO on run 021's routed database (``flow/eco.tcl``: ``repair_design`` on extracted
parasitics, only new and resized cells moved, incremental global and detailed routing)
inserted 20 buffers and then stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(51.84, 825.18) end=(52.32, 817.74), layer Metal2 on net net54267

on 69 nets at SRAM and port pins that it had not touched. It also showed that
``extract_parasitics`` in a session with two corners serves only one of them, so the
script now writes the SPEF and reads it for each corner. It is not part of ``make``.

Global-route estimates still show the routing detours of ``me_core`` that placement
cannot see: the worst setup path (-5.457 ns) runs through two ``sg13g2_nand3_1`` gates
that drive 0.31 pF each, with 4.1 ns slews::

     1    0.305    4.121    3.108    7.733 v u_search/u_window/_16081_/Y (sg13g2_nand3_1)
     1    0.312    4.226    3.081   14.508 v u_search/u_window/_22309_/Y (sg13g2_nand3_1)

These nets cross the SRAM stacks and are routed round them. With no repair after global
routing, they stand in the routed partition.
