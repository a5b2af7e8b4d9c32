Both levels rebuilt with scan chains, from an empty build folder
================================================================

``make flow picture flow-check`` rebuilt both levels from an empty build folder on RTL
``29255f4`` (the select's constant key for illegal positions included), four threads,
in 13 minutes 40 seconds. The partition's views are now written from its stitched
database, so the top is placed against the partition's real scan pins.

::

    me_core      worst slack max 0.109   tns max 0.000   worst slack min -0.471
    unadilla_me  worst slack max 1.307   tns max 0.000   worst slack min 0.282
    scan_def: 8 chains of 1317, 1317, 1317, 1317, 1317, 1317, 1317, 1317 flops
    scan_def: 2 chains of 434, 216 flops

=====================================  =============  =============
figure                                 me_core        unadilla_me
=====================================  =============  =============
cells after synthesis                  70,785         (top only)
cells after placement                  80,331         2,808
worst setup slack, slow corner (ns)    0.109          1.307
total negative slack (ns)              0              0
worst hold slack, ideal clocks (ns)    -0.471         0.282
scan chains                            8 of 1,317     434 (clk), 216 (pclk)
=====================================  =============  =============

``scripts/check_floorplan.py`` passed every item of ``me_core``, chains included. For the
top it failed utilization alone: 63.7% over both levels against 53 +/- 1%, which stays
pending until the outline is set at RTL freeze. The top's slack rose from -0.174 ns
(run 011) because its paths into the partition now meet the views of the stitched and
repaired partition, whose input arcs are shorter. The hold misses are the SRAM inputs
of the partition and wait for the clock tree.

``make scan-shift`` then shifted the pattern through every chain of the written
netlists: all eight chains of ``me_core`` alone, and all ten chains of the top with the
stitched partition inside, each showing the pattern after exactly its length, with
``vdd_me_req`` low in no test-mode cycle.

::

    scan-shift me_core: PASS (exit 0, 3 s)
    vdd_me_req low in 0 test_mode cycles
    scan-shift unadilla_me: PASS (exit 0, 3 s)
