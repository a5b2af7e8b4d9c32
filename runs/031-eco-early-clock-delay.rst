ECO with clock delays tried first on the extraction
===================================================

Run 030 left the BIST endpoint ``u_bist/_3661_`` at -0.032 ns because the setup repair
read it met on the estimate after a pin swap, so the clock delays that follow the
repairs never saw it. Commit 9a5901e tries the clock delays first, on the round's
extraction, when ten endpoints or fewer miss. This run is ``make me_core-final
me_core-abstract`` at that commit, from run 028's routed partition, 8 threads.

Failure
-------

Rounds 0 and 1 repeated run 030's exactly (``missed 5 -0.504 -0.013``, then 1,103 cells,
3,571 nets and ``missed 1 -0.032 0.082``). With one endpoint under 0, round 2 delayed
the BIST register's clock first and then stopped in ``repair_design``::

    eco: clock of u_bist/_3661_ delayed through eco_skew_2_early_0: setup -0.032 to 0.056, launch 2.653, hold 0.592, clock 2.736 ns
    eco: 1 clock delay buffers on 1 registers
    [ERROR EST-0104] inconsistent parasitics state
    eco: repair_design stopped: EST-0104
    Error: eco.tcl, 479 EST-0104

The delay buffers and their nets are made in the database directly, and the repairs'
estimate does not follow such edits. After the repairs (runs 030 and this run's round
1) the hold repair came first and passed, and the probe round of run 030 had no
electrical miss, so ``repair_design`` had nothing to insert. Here round 1's extraction
left ``u_mv0.u_macro/A_DOUT[50]`` over its capacitance limit, and the first buffer that
``repair_design`` tried to time stopped it.

Attempted fix and outcome
-------------------------

A probe repeated round 2 on this run's round-1 database, 8 threads, in its own folder,
with the global-route estimate made again and the extraction read over it once the
first step had added buffers. It stopped the same way::

    eco: clock of u_bist/_3661_ delayed through eco_skew_2_early_0: setup -0.032 to 0.056, launch 2.653, hold 0.592, clock 2.736 ns
    eco: 1 clock delay buffers on 1 registers
    [ERROR EST-0104] inconsistent parasitics state
    eco: repair_design stopped: EST-0104

The first step was then moved behind the electrical repairs, to just ahead of the setup
repair. In run 030's first round the delays made after the setup repair were followed by
the hold repair and a second ``repair_design`` without error, which points at a delay made ahead of the
session's first repair (not proven further). A second probe repeated round 2 with the
step so placed and ran it to the end, routing and extraction included::

    eco: 1 slew and capacitance buffers, 0 sized up
    eco: clock of u_bist/_3661_ delayed through eco_skew_2_early_0: setup -0.032 to 0.056, launch 2.709, hold 0.592, clock 2.736 ns
    eco: 16 cells new, changed or moved, 44 nets to route again
    met 0 0.056 0.082

Its extraction finds no electrical miss, no clock pin over 145 ps at the typical corner,
setup +0.056 ns with TNS 0, and hold +0.082 ns. This is the committed ECO (commit
e070eb2). Its rounds 0 and 1 are run 030's, since the step does not run with more
than ten endpoints missing, so ``make`` is expected to end the stage after round 2 with
this probe's figures. The stage itself, the views and sign-off have not been run with it.

====================  ===========  ======================  =====================
figure                run 030      run 031                 second probe, round 2
====================  ===========  ======================  =====================
ECO rounds            3 of 4       stopped in round 2      round 2 met
setup (slow)          -0.032 ns    -0.032 ns (round 1)     +0.056 ns
hold                  +0.082 ns    +0.082 ns               +0.082 ns
electrical misses     0            1 (round 1)             0
====================  ===========  ======================  =====================

The stage's failure left the build's ``6_eco.odb`` and ``6_final`` at run 030's databases,
which the figures of the README still describe.
