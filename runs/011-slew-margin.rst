Slew margin, and the partition's timing closed at placement
============================================================

The resize stage now holds every slew 60% below the library limit
(``repair_design -slew_margin 60``, 1.0 ns for the 2.5 ns of the standard cells) besides
cutting wires at 500 um. A single-size gate on a long wire then gets a buffer whatever
the wire's length. Two runs from an empty build folder gave the same figures, a worst
slack of 0.187 ns and no failing endpoint. Two unused signals were then removed from the
scheduler, and ``me_select`` now gives an illegal position a constant key (record 013).
Both changed the netlist that ABC made. The run on commit ``433a99c`` ended with

::

    worst slack max 0.109
    worst slack min -0.471
    tns max 0.000

=====================================  =============  =============
figure                                 run 007        run 011
=====================================  =============  =============
cells after synthesis                  70,500         70,785
flip-flops                             10,204         10,536
cells after placement                  76,989         80,344
buffers from resize                    9,820          12,633
tie cells                              2,390          2,394
standard cell area (um2)               1,248,866      1,322,338
own core utilization with macros       66.2%          67.9%
worst setup slack (ns)                 -10.374        0.109
total negative slack (ns)              -5,322         0
failing setup endpoints                2,465          0
worst hold slack, ideal clocks (ns)    -0.510         -0.471
slew, capacitance, fanout violations   8, 0, 2        0, 0, 1
=====================================  =============  =============

Every unit now has some slack left. The BIST compare is the tightest at 0.109 ns, where
the expected word crosses the SRAM field to the comparators, then the select at 0.220 ns
and the lane rows at 0.226 ns. Most units end near 0.2 ns, the margin that setup repair
works to, and recovery has 2.2 ns. The hold misses are still SRAM inputs and wait for
the clock tree. The fanout violation is a repair buffer that drives 16 loads, as in run
004. The eight slew violations of run 007 were vector field data inputs of the SRAMs,
above their 0.60 ns limit.

The extra flip-flops are mostly the 351 registered half sums in the select, with the
controls registered in the window and the select. The standard cell area grew by 5.9%,
mostly in buffers on long wires and on slews above 1 ns.

=================  ==============
stage              me_core (s)
=================  ==============
synthesis          56
floorplan          4
power grid         5
global placement   254
resize             313
placement          126
=================  ==============

Both global placement runs and the slew repair make the flow about five times as long
as in run 005. The top went through the same scripts with the partition's views from the
first of the runs above. Its worst setup slack was -0.174 ns (total -0.214 ns), its worst
hold slack 0.282 ns, and the two levels fill 63.6% of the top's core against the target
of 53%.
