Placement of both levels
========================

Both levels went through placement from ``make flow`` with the full RTL (a copy of
``rtl/`` whose files hash to ``f245587de343``), from an empty build folder, in 3 minutes
on four threads. Timing is read at the slow corner with 5% derates, 0.25 ns of setup
uncertainty, ideal clocks and the platform's wire parasitics.

=====================================  =============  =============
figure                                 me_core        unadilla_me
=====================================  =============  =============
cells after synthesis                  70,819         2,088
cells after placement                  76,934         2,403
repair buffers                         9,540          312
tie cells                              2,392          48
standard cell area (um2)               1,237,611      55,149
own core utilization with macros       66.0%          see below
worst setup slack (ns)                 -6.607         -2.063
total negative slack (ns)              -18,934        -14.6
failing setup endpoints                12,652         38
worst hold slack, ideal clocks (ns)    -0.478         0.219
slew, capacitance, fanout violations   1, 0, 2        0, 0, 0
=====================================  =============  =============

=================  ==============  ===============
stage              me_core (s)     unadilla_me (s)
=================  ==============  ===============
synthesis          55              3
floorplan          4               0
power grid         5               0
global placement   31              3
placement          57              2
views              3 x 6
=================  ==============  ===============

Of the 12,652 failing endpoints in ``me_core``, 8,955 are recovery checks from
``rst_n``. The partition reset reaches 10,121 registers through a tree of
``sg13g2_buf_1`` that ``repair_design`` built ten levels deep, 7.4 ns after its 4.17 ns
input budget. The other 3,697 are data paths: the lane rows (1,745, worst -3.24 ns), the
window (827), select (546, worst -5.89 ns), the reference encoder (241) and the
scheduler (88, worst -6.61 ns, about twenty gates behind a register with buffered
fanout). The hold misses are SRAM inputs, whose hold time is 0.9 ns at this corner, and
wait for the clock tree.

The top's worst path runs from the ``tile_valid`` port through ``me_port_in``,
``me_ownership`` and ``me_sequencer`` to a register, 6.5 ns after the port's 3.3 ns
budget, so that port is not registered before logic.

``scripts/check_floorplan.py`` passed every item of ``me_core`` (scan chains reported as
not yet stitched). For the top it failed utilization: the two levels fill 61.8% of the
top's core against 53 +/- 1%, because the partition is about 2.6 times its estimate
(record 001). Every other item passed.
