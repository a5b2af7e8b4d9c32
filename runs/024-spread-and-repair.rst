Spread placement, repair at global route and after routing
==========================================================

Run 023's setup miss in ``me_core`` (-9.541 ns) came from global routing. The worst
path ran through an ``sg13g2_nand3_1`` in ``u_search/u_window`` whose only load stood
127 um above it, and whose net was routed 1,000 um east and back on a staircase of
Metal5 and Metal4 steps::

     1  516.4200    6.9770    5.0396   17.8152 v u_search/u_window/_22309_/Y (sg13g2_nand3_1)

A map of the placed cells showed why: the window's logic lay in two bands, south and
north of the four lane rows, and every window-to-lane net crossed the lane rows
vertically. At a placement density of 0.58, with Metal2 cut to 35% of its tracks for
global routing, the vertical tracks across the rows ran out, while the area east of
x = 1,800 um and south of y = 500 um held almost no cells. The clock nets took the
same detours, which gave the 1.2 ns of skew behind the hold misses.

Changes in this run:

* placement density 0.46 (was 0.58), and Metal2 at half its tracks for global routing
  (adjustment 0.5, was 0.65);
* after the tree, gated-clock roots with more than eight sinks are split behind one
  buffer per group of at most eight (6 buffers here), and ``repair_design`` runs once
  more, since the chains stitched after the resize stage load every register output;
* repair at global route (``repair_design``, ``repair_timing`` for setup and hold on
  global-route parasitics), then a new global route for the detailed router's guides;
* a new stage ``6_eco`` after detailed routing: on extracted parasitics it repairs
  slew, capacitance, fanout, setup and hold, and routes every signal net again from a
  new global route;
* hold margin 0.1 ns at both levels (was 0.05).

Two attempts failed on the way. A change to ``flow/cts.tcl`` while its stage ran
stopped that stage after 20 minutes with a Tcl error in lines that the file no longer
held, since OpenROAD reads its script as it goes. An incremental global route during
``repair_design`` at global route stopped::

    [ERROR GRT-0183] Net u_ref_half0.a_dout\[23\]: heap underflow during 3D maze routing.

so the repairs there run on the parasitics of one global route and the detailed route
stage routes globally again. The first ECO kept the wires of the untouched nets and
unrouted only the changed nets and those at SRAM pins and ports; its router began with
1,152,640 violations (512,662 Metal3 shorts) and was stopped. The ECO now routes every
signal net again.

Figures of ``me_core`` (slow corner; placement and global-route figures from the flow's
own estimates, the last column from ``signoff run``):

==========================================  ==========  ==========
figure                                      run 022     run 024
==========================================  ==========  ==========
global route overflow                       159         0
global route stage (min)                    46          9 (with repair)
worst setup slack at global route (ns)      -5.457      -1.266 before repair, -1.310 on the new route
total negative slack at global route (ns)   -249.6      -90.6 before repair, -4.95 on the new route
worst hold slack at global route (ns)       -0.537      -0.288 before repair, +0.045 on the new route
violations after detailed routing           0           0 (15 minutes)
antenna nets after the rounds               0           2, then 0 after the ECO's rounds
routed, extracted: setup / hold (ns)        -9.541 [1]  -2.682 / -0.208 before the ECO
electrical misses before the ECO                        72
sign-off setup, slow corner (ns)            -9.541      -2.523 (307 endpoints, 309.6 in all)
sign-off hold                               -0.590      met at every corner
design area, routed (um2)                   3,182,047   3,243,234
==========================================  ==========  ==========

[1] run 023's sign-off of run 022's database.

The ECO resized 79 cells and added 218 hold buffers on extracted parasitics; every
attempt to buffer a long net stopped with ``RSZ-0075 makeBufferedNet failed``, so the
setup paths that remain, into ``u_intake/u_tile_encoder``'s clock-gate enables, kept
their long nets::

     1    0.217    2.048    1.612   10.890 v u_intake/u_ref_encoder/_12726_/Y (sg13g2_nand2_1)

Every signal net was then routed again: 0 violations, 103 antenna nets, 3 after the
first diode round and none after the second.

The SRAMs' BIST data inputs keep slews up to 3.7 ns against their 0.595 ns limit: their
nets are constant in both modes, and the repairs after the tree run with the case
analysis in place, which makes ``repair_design`` pass them by. Two scan-enable buffers
(``wire47090`` and ``wire47097``) drive 16 loads each for the same reason.

The top was built again on the new views. Its tree builder read the partition's mean
register arrival (2.540 ns) and latest clock tree path (4.211 ns) and scaled the delay
buffer derate to 0.603; the top's registers nonetheless arrive at 5.430 ns mean in flat
timing against the partition's 4.614 ns, as in run 023, so the derate does not set the
registers' delay to a hardened block. Its ECO stage stopped OpenROAD::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

in the first resize of ``repair_timing``. The top's routed database had no electrical
miss and +0.043 ns of hold, so the top passes its routed database on unrepaired
(``eco_repairs`` 0).

Left for the next pass: buffering of the long nets that the ECO could not buffer, repair
of the constant SRAM BIST nets with the case analysis lifted, the late gated clocks of
``u_intake/u_tile_encoder`` (port skew 1.8 ns in shift mode, 217 ps of clock slew at
typ), and the top's register latency.

Sign-off (``signoff run`` in full, partition first, ``--record``):

``me_core``: 23 checks pass, among them DRC (its first judged GDS), LVS (12 of 12),
gatesim (24 of 24), IR, antenna, routing and mutants. Hold is met at every corner
(+0.033 ns). Setup misses by 2.523 ns at the slow corner (307 endpoints), ``busy``
misses its output budget by 0.954 ns, and the electrical and clock misses above stand.
The run's verdict also failed on three pending rows that nothing failed under any more
(parasitics, hold, DRC); they were removed.

The project's own checks on the routed levels:

=============================  ============  ================================================
check                          result        note
=============================  ============  ================================================
flat-timing                    FAIL          setup -2.677 ns (slow), hold -0.665 ns (slow),
                                             -0.514 ns (fast); the top's registers launch
                                             0.72 ns after the partition registers that
                                             capture from them
flat-timing-negative           fails, as it  a 2 ns period
                               must
four-state, netlists           PASS
four-state-negative            fails, as it  ``vdd_me_req`` buffer left without input
                               must
power-cycle, netlists          PASS          5 frames, 30 vectors; 100 ps on flop outputs
utilization                    FAIL          56.1% against 53 +/- 1
flow-check-negative            fails, as it  a turned SRAM
                               must
=============================  ============  ================================================

The floorplan check first failed the top's chains as not stitched, since it stopped at
the new buffer on each scan output; it now follows buffers from the last flop to the
port.

``unadilla_me``: setup, hold, output hold, port buffers, clocks, electrical, IR,
routing, antenna, gatesim (24 of 24), crossings, equiv, rtl and mutants pass. Setup
misses by 0.134 ns at the slow corner from ``scan_in[0]`` into the partition in the
functional mode, since the input budget counts from the top's late registers. Its
LVS cannot judge the partition inside it until the partition signs off. Its DRC was
still running its last deck when this pass ended, so the top's GDS is not judged.
