First detailed route of me_core: shorts over the west column, antenna round broke the routing
=============================================================================================

``me_core`` was rebuilt from synthesis on a new machine at commit 711a6c5 (the same
netlist and settings as run 019: placed, stitched into eight chains of 1,317 flops,
clock tree, global route without repairs, fill before detailed routing) and taken
through detailed routing on eight threads.

=====================================  ===========
figure (me_core, slow corner)          run 020
=====================================  ===========
worst setup slack after tree (ns)      -0.280
total negative slack after tree (ns)   -0.418
worst hold slack after tree (ns)       0.011
design area after tree (um2)           3,183,580
global route overflow                  443
detailed route, first pass (min)       24.5
violations after the first pass        15 (Metal5 shorts)
antenna violations after it            206 nets, 229 pins
=====================================  ===========

The stage reports from global routing again disagreed with a separate session on the
same guides. In the stage's own session::

    worst slack max -3.451
    worst slack min -3.788

with the read clock of the quarter-resolution ring's SRAM at 8.131 ns
(``u_ref_quarter.u_macro/B_CLK``, against 2.814 ns at the capturing registers). A
session that read ``5_route.odb`` and ``5_route.guide`` and estimated the same
parasitics gave that pin 2.891 ns of clock latency and the path through it +1.260 ns.
The cause is still not found; the routed and extracted database decides.

Detailed routing ended its 64 iterations with 15 shorts, all on Metal5 over the west
column's half-resolution SRAMs, between x = 430 and 642 um::

    violation type: Short
        srcs: net:u_ref_half1.a_rdata\[17\] net:VSS
        bbox = (430.0000, 658.1800) - (430.2000, 659.9800) on Layer Metal5

Each is a 0.2 um upright Metal5 jog across a 1.8 um horizontal supply stripe of the
SRAMs' macro grid, beside the two macros' pin edges. The guides show why: global
routing took ``a_rdata[17]`` down over ``u_ref_half0`` on Metal2 to Metal4
(``612000 626400 619200 669600 Metal2``), since the SRAM abstract obstructs Metal2 and
Metal3 only in part (2,495 rectangles) and so leaves room over the array that the
detailed router cannot use. The router then left the guides and crossed the stripes.

Antenna repair after it found 206 nets and inserted 392 diodes. With the fill taken out
and put back around the repair, legalization moved 147 routed cells, the next routing
pass opened with 294,262 violations (119,581 Metal1 shorts) and stopped::

    [ERROR DRT-1231] Pin u_search/u_window/_21528_/Y does not have access point

Fixes for run 021: fill moves from before detailed routing to after the antenna rounds,
and a round is now ``repair_antennas``, ``check_placement`` and ``detailed_route``, so
that no routed cell moves. (An obstruction of Metal2 to Metal4 over each SRAM was tried
at global route and left the routing resources and the overflow exactly as they were,
443: global routing already gives those cells no capacity and used them only as
overflow. It was taken out again.)
