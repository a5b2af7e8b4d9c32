Clean run from an empty build folder
====================================

This run builds both levels from a clean checkout into an empty build folder, on
8 threads for OpenROAD and 4 for Yosys, with the BIST and antenna repairs of run 033.
It started at commit 1c9ed15 in a build folder of its own. The routing stages ran at
commit 6c92afc, which changed only scripts that the stages from detailed routing on
read (``flow/guides.tcl``, ``flow/detail_route.tcl``) and, ahead of the final stage,
``flow/gds.py``. Every stage hashes its own inputs, so the stages before detailed routing
are the ones that a checkout of 6c92afc would build.

Repeatability
-------------

A first start at commit ade1793, before the BIST change, was stopped in resize. Its
synthesis, floorplan, grid and global placement had the same input hashes as run 032's,
and gave the same results: the synthesized netlist was identical byte for byte, and
global placement ended at the same iteration with the same wire length as run 032::

    [INFO GPL-0101]    Iter: 821, overflow: 0.194, keep resizer changes at: 0, HPWL: 3935601423

The partition
-------------

The stages' wall times, with other work on the machine (load average 5 to 24 on 15
cores), against run 032's::

    stage            run 034    run 032 (from its databases' times)
    synthesis          212 s
    floorplan           10 s
    power grid          29 s      23 s
    global place      1293 s     556 s
    resize            1043 s     889 s
    detailed place     441 s     285 s
    scan                33 s      24 s
    clock tree         433 s     369 s
    global route      3731 s    2491 s
    detailed route    7455 s    4667 s

The BIST change moved 32 flops into the chains (8 of 1,321 against 1,317). Timing after
the clock tree is better than run 032's (+0.057 ns against -0.047 ns), but after global
routing and its repairs it is worse (-0.368 ns, TNS -1.685 ns, against +0.175 ns), with
87 overflowing edges against 8. The paths that miss are no longer in the BIST. They run
from ``u_search/u_vector_field/_1855_`` through long wires into ``u_search/u_candidates``
(64 endpoints), the vector-field read that also fed four of run 032's RSZ-0074 nets.
The detailed-route stage's own estimate reads -0.733 ns on them.

Detailed routing and the lowered antenna limits
-----------------------------------------------

The first detailed route ended with 0 violations. The antenna rounds against the lowered
limits (117.6) then ran four times::

    round 1   579 nets, 1,061 diodes
    round 2    44 nets,    73 diodes
    round 3     9 nets,    10 diodes
    round 4     0 nets

so the stage needs no ECO to meet its own antenna count. The diodes have a cost that the
trial of run 033 did not show. For a cumulative violation the repair puts one diode
beside every gate of the net, and a diode's pin is a load. The routed partition holds
1,124 diodes, and 46 nets have more than 8 loads, 45 of them only because of their
diodes (``u_search/load_codes[1093]``: 25 loads, 21 of them diodes)::

    max fanout
    u_search/u_window/_26316_/X               8     25    -17 (VIOLATED)

The ECO's first extraction then stopped, because its reader of electrical violators did
not take a fanout row without a slack column (16 rows of 9 loads against 8). Commit
463216c reads them, and the ECO was started again from the routed partition. Its first
extraction reads::

    round 0: missed 57 -0.874 -0.076

against run 032's ``round 0: missed 5 -0.504 -0.013``. Round 1 changed 2,078 cells and
routed 5,478 nets again. The session ended in that round, so the ECO, both sign-offs and
the own scripts of this run have not been run; the build folder keeps every stage up to
detailed routing for the next session.

The diodes are needed only on nets into the SRAMs, whose pins hide up to a ratio of 82.4
inside the macro. Lowering the limit for the whole level also repairs hundreds of
standard-cell nets that the stricter count passes with room (run 033's trial:
217.3 at most after two rounds, on a standard-cell net). The next change keeps the kit's
limits and gives room only to the nets into SRAM pins, each by its own pin's internal
ratio, before routing, so that no standard-cell net takes extra diodes.
