Outline for 53%, SRAM columns at the north edge, top balanced to the partition
================================================================================

Run 024 left ``me_core`` 2.5 ns short of setup at the slow corner, the top's registers
0.82 ns late against the partition's, and both levels at 56.1% utilization against the
specification's 53%. This run takes the outline for 53% and attacks the causes found
in run 024's databases.

Diagnosis on run 024's routed partition
---------------------------------------

The worst paths ran through ``u_intake/u_tile_encoder``. Its cells stood on both sides
of the west column's top SRAM (``u_tile1``): its registers in the channel below it,
part of its logic in the 220 um band between the SRAM's back edge and the north edge of
the core. An SRAM blocks Metal1 to Metal4 and Metal5 runs east-west, so no wire can
cross it north-south: those nets were routed round its east end. Sign-off's worst path
had four such nets, driven by an ``sg13g2_buf_1`` or an ``sg13g2_nor2_2``, at 200 to
260 fF and 1.3 to 1.5 ns slew each::

     4  260.8781    1.3403    1.0292    4.6016 v fanout62307/X (sg13g2_buf_1)
     1  232.2899    1.5000    1.1728    9.7280 ^ u_intake/u_tile_encoder/_4168_/Y (sg13g2_nor2_2)

On run 024's routed database the same paths give -0.264 ns with placement estimates and
-2.682 ns with the extracted wires (``6_eco.before.spef``, read over the estimates in
one session): the loss is all in the wires.

Three more faults were found in the repairs:

* the ECO's ``repair_design`` and ``repair_timing`` ran with no parasitic estimate
  (``EST-0027``), so that the nets that they made had pin loads only. ``fanout62307``
  and ``wire62293``, both ``sg13g2_buf_1``, were made there and routed to 261 and 426 fF;
* the repairs at global route and in the ECO kept ``test_mode``'s case analysis, which
  left the SRAMs' BIST data nets (constant in both modes) at up to 3.7 ns slew and two
  scan-enable buffers at a fanout of 16;
* at global route the slew margin was 20%, which accepts 2.0 ns at the slow corner; the
  placement and tree stages repair to 60%.

Changes
-------

* Outline: ``me_core`` 3489.6 x 1678.32 um (444 rows, was 3391.2 x 1629.18), the top
  3559.20 x 1787.94 um (core 3540.00 x 1772.82 um, 469 rows), the outline that gives 53%
  with run 024's cell areas (README, Outline for 53%).
* Both SRAM columns end flush with the core's north edge; the partition's pins move to
  the 1,960 um between the columns (streams 730 to 1400 um, configuration, BIST and scan
  1430 to 2260 um, vectors and status 2290 to 2690 um).
* Global route: the repair runs with ``test_mode`` and ``scan_en`` free and the
  placement's slew margin (60%); the 10% most critical nets go first in the congestion
  iterations (``-critical_nets_percentage``).
* ECO: ``test_mode`` is free for ``repair_design``; slew margin 40% (was 20%). Placement
  estimates read under the extraction, so that the nets that the repairs make would
  carry an estimate, stopped the stage (below) and were taken out again.
* Top: ``flow/unadilla_me_cts.tcl`` takes delay buffers off the top registers' trunk,
  latest first, until their mean arrival at the slow corner is the partition's clock pin
  arrival plus its registers' mean (its view's ``.mean`` file). The tree builder's
  delay-buffer derate, scaled to the same end in run 024, had no effect and is gone.

Floorplans judged at global route
---------------------------------

The first floorplan shared the height that each column leaves evenly between its
channels (250 um west, 226 um east). The placement met timing (+0.166 ns), but global
routing before repair gave setup -6.506 ns and hold -4.122 ns at the slow corner, with
62 overflowing edges at the mouths of the west column's channels. Clock nets between
two pockets crossed an SRAM pair and went round it::

    Net clknet_4_1_0_clk_regs: wire 0.434 pF, driver (454, 467), loads (564, 761) and (724, 622)

A global route of the same tree without the critical-net ordering gave -4.705 and
-2.150 ns, so the ordering was not the cause. The stage was stopped and two floorplans
were built from scratch to the tree and routed globally (7 threads, outside ``make``):

=======================================================  ==========  ==========  ========  ========
floorplan                                                 setup (ns)  hold (ns)   TNS (ns)  overflow
=======================================================  ==========  ==========  ========  ========
run 024 (columns on the south row, 220 um band on top)    -1.266      -0.288      -90.6     0
even channels, no blockage                                -4.705      -2.150      -979.8    62
A: even channels, every channel under a soft blockage     -1.383      -0.014      -189.9    0
C: 160 um channels, the rest above the south row under    -1.351      -0.284      -66.2     12
a soft blockage
=======================================================  ==========  ==========  ========  ========

Floorplan C was taken, for its total slack and its tree (-0.038 ns after the tree
against -1.032 ns for A); ``make`` at 8 threads reproduced its placement and global
route to the picosecond.

The top on the new floorplan was tried on the partition's placed LEF with run 024's
routed timing views (the placed views give a 9.99 ns clock tree path, which the tree
builder cannot balance: ``DPL-0036`` after 1,900 delay buffers). Its tree step removed
72 delay buffers and brought the registers' mean from 5.485 to 3.853 ns against a
target of 3.829 ns; global route gave +1.054 ns setup and +0.101 ns hold.

Partition build on floorplan C
------------------------------

Figures of ``me_core`` from the flow's own reports (slow corner; placement and global
route on the flow's estimates):

==========================================  ==========  ====================
figure                                      run 024     run 025
==========================================  ==========  ====================
outline (um)                                3391.2 x    3489.6 x 1678.32
                                            1629.18
design area after the tree (um2)            3,222,056   3,223,013
setup / hold after the tree (ns)                        -0.038 / +0.062
global route before repair (ns)             -1.266 /    -1.351 / -0.284
                                            -0.288
global route overflow                       0           14
after repair at global route (ns)           -0.309 /    -0.107 / +0.100
                                            +0.063
new global route for detailed routing (ns)  -1.310 /    -0.400 / -0.732
                                            +0.045
its overflow                                0           103
==========================================  ==========  ====================

The repair at global route took 39 minutes (``repair_timing`` on one thread for most of
it). The new global route of the detailed-route stage, on the repaired placement, left
103 overflowing edges. The first detailed route ran on its guides; the first antenna
round then stopped the stage::

    [INFO GRT-0015] Inserted 254 diodes.
    [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` routes its diodes incrementally and saves every guide in an
overflowing gcell as congested, which ``global_route -allow_congestion`` had left
unflagged. ``flow/guides.tcl`` now makes the flagged guides again without the flag
before each antenna round's detailed route, in the detailed-route and ECO stages.

With the guides unflagged (2,803 in the first round), the first round's detailed route
took 254 diodes and ended after its 64 iterations with 63 violations, all Metal5 shorts
against the SRAM supply stripes::

    violation type: Short
        srcs: net:VDD_ME net:clknet_7_43__leaf_clk_regs
        bbox = (3.6400, 841.0000) - (3.8400, 842.8000) on Layer Metal5

Four nets carry them (``clknet_7_43__leaf_clk_regs``, ``net53163``, ``net58296``,
``net61765``), 16 or 17 shorts each, along the west edge of the core beside
``u_ref_half0`` (x 3.6 um, y 800 to 900 um) and along the east edge beside the vector
field (x 3,300 to 3,490 um, y 500 to 800 um): each was routed north-south across an
SRAM at the core's edge, where the SRAM leaves no layer for it, and so crosses every
horizontal Metal5 stripe there. The first detailed route, before the diodes, had ended
with none. The second round took 2 diodes (47 guides unflagged).

The second round ended with 117 violations, all Metal5 shorts of the same kind, and no
antenna violation. Extracted, the routed partition gave setup -0.543 ns and hold -0.143
ns at the slow corner, with 5 electrical misses (run 024 at the same point: -2.682 ns,
-0.208 ns, 72 misses)::

    eco: 5 electrical misses, setup -0.543 ns, hold -0.143 ns

The ECO then stopped in ``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

after the placement estimates read under the extraction. The extraction stands alone
again, as in run 024, and the ECO was started again from the routed database.

State at the end of this pass: the partition's ECO stage (which routes every net again)
was running, with the final stage and the views still to run; the top was not built on run 025's views, and no sign-off or own check
was run on run 025. The sign-off figures and own checks that stand are run 024's.

The pins of the four nets, on the repaired placement (``5_route.odb``), show how they
came to cross: the three signal nets join repair buffers (``wire*``, ``load_slew*``) at
y 495 to 522 um, in the soft-blocked part of the channel below ``u_mv0``, with buffers
and ``u_mv0``'s BIST address pin above it (y 779 to 832 um). A soft blockage keeps only
the global placer out; the repairs and legalization put cells there. The clock leaf net
is driven from the channel between ``u_ref_half0`` and ``u_ref_half1`` (y 1,085 um) and
its sinks stand in the channel between ``u_tile0`` and ``u_tile1`` (y 1,448 to 1,523 um):
the tree builder clustered sinks of two pockets and put their buffer in one of them.

Left for the next pass: the four nets that cross the SRAMs at the core's edges (a hard
blockage over the rest of the channel above the south row, which no cell then needs,
and leaf clusters that do not span an SRAM pair); the 103 overflowing edges of the second
global route against 14 of the first; then the ECO, the views, the top on them, both
levels' sign-off and the own checks.
