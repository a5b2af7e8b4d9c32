Slew margin, and the partition's timing closed at placement
============================================================

The resize stage now holds every slew 60% below the library limit
(``repair_design -slew_margin 60``, 1.0 ns for the 2.5 ns of the standard cells) besides
cutting wires at 500 um. A single-size gate on a long wire then gets a buffer whatever
the wire's length. The run started from an empty build folder and gave the same figures
in a second run.

::

    worst slack max 0.187
    worst slack min -0.491
    tns max 0.000

=====================================  =============  =============
figure                                 run 007        run 011
=====================================  =============  =============
cells after synthesis                  70,500         70,808
flip-flops                             10,204         10,536
cells after placement                  76,989         80,400
buffers from resize                    9,820          12,568
tie cells                              2,390          2,395
standard cell area (um2)               1,248,866      1,319,724
own core utilization with macros       66.2%          67.8%
worst setup slack (ns)                 -10.374        0.187
total negative slack (ns)              -5,322         0
failing setup endpoints                2,465          0
worst hold slack, ideal clocks (ns)    -0.510         -0.491
slew, capacitance, fanout violations   8, 0, 2        0, 0, 1
=====================================  =============  =============

Every unit now has some slack left. The select is the tightest at 0.187 ns, then the
``tile_valid`` input at 0.220 ns and the ``busy`` output at 0.225 ns. Most units end
near 0.2 ns, the margin that setup repair works to, and recovery has 2.5 ns. The hold
misses are still SRAM inputs and wait for the clock tree. The fanout violation is a
repair buffer that drives 16 loads, as in run 004. The eight slew violations of run 007
were vector field data inputs of the SRAMs, above their 0.60 ns limit.

The extra flip-flops are mostly the 351 registered half sums in the select, with the
controls registered in the window and the select. The added area is 5.7%, mostly buffers on long
wires and on slews above 1 ns.

=================  ==============
stage              me_core (s)
=================  ==============
synthesis          64
floorplan          4
power grid         5
global placement   226
resize             328
placement          133
=================  ==============

Both global placement runs and the slew repair make the flow about five times as long
as in run 005. The top went through the same scripts with this partition's views. Its
worst setup slack was -0.174 ns (total -0.214 ns), its worst hold slack 0.282 ns, and
the two levels fill 63.6% of the top's core against the target of 53%.
