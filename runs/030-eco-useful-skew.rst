ECO with clock delays at capture registers
==========================================

Run 029 ended the partition's ECO at -0.041 ns on one endpoint, the BIST path
``u_bist/_3654_`` (``check_word``) to ``u_bist/_3661_`` (``fail[3]``), with
``u_tile0.u_macro/B_DOUT[4]`` 0.6 fF over its capacitance limit at sign-off. This run
takes the ECO again from run 028's routed partition (``6_route.odb``, unchanged) with
two changes, and runs the timing group of sign-off on the result.

Why the BIST path stays
-----------------------

The path leaves the BIST controller's expected-word register, crosses the partition to
the compare logic at the fourth SRAM's read register and comes back to ``fail[3]``. About 20 wire and fanout buffers
carry it, and one net on it drives 0.400 pF from an ``sg13g2_buf_8``::

     2    0.400    0.202    0.194    7.307 v u_bist/wire58214/X (sg13g2_buf_8)
     3    0.035    0.059    0.596    7.903 v u_bist/wire49968/X (sg13g2_buf_16)

Five nets of ``u_bist`` stop ``repair_design`` with RSZ-0074 in every round (their
incremental global routes miss pins), so the repairs can neither split that net nor
rebuffer the wire. The capture register is clocked 0.31 ns before the launch register
and 0.19 ns before the partition's mean arrival (2.695 ns at the slow corner), which
leaves room to clock it later.

The changes
-----------

``buffer_violating_drivers`` and the round's miss count read the electrical limits one
corner at a time, from the violator list and each check's worst pin (commit 4fbe8a4,
first run here). After the setup repair, a register that still misses the repair's
setup margin as the capture register gets up to three ``sg13g2_buf_2`` in series on
its clock pin, one at a time, kept only while each raises that slack, its own launch
paths keep the setup margin, the hold into it keeps the hold margin at both corners and
its clock stays within 0.3 ns of the mean arrival (commit 2302f74). A probe round on run
029's last database showed the step on the extraction::

    eco: clock of u_bist/_3661_ delayed through eco_skew_2_0: setup -0.041 to 0.047, launch 2.709, hold 0.592, clock 2.736 ns
    eco: clock of u_bist/_3661_ delayed through eco_skew_2_1: setup 0.047 to 0.136, launch 2.611, hold 0.549, clock 2.829 ns

Rounds
------

``make me_core-final me_core-abstract`` at commit 2302f74, 8 threads, 6,539 s for the
ECO stage (``6_eco.rounds``; misses, setup and hold slack in ns)::

    round 0: missed 5 -0.504 -0.013
    round 1: eco: 10 clock delay buffers on 5 registers
    round 1: eco: 1103 cells new, changed or moved, 3571 nets to route again
    round 1: missed 1 -0.032 0.082
    round 2: eco: 15 cells new, changed or moved, 41 nets to route again
    round 2: missed 0 -0.035 0.082
    round 3: eco: 1 cells new, changed or moved, 4 nets to route again
    round 3: missed 0 -0.032 0.082
    round 4: missed 0 -0.035 0.082
    round 4: no better than round 3 (0 misses, -0.032 ns), whose database is kept

In round 1 the step delayed five ``u_search/u_candidates`` registers, the ones behind the
clock gate whose branch arrives early, by two buffers each (for example ``_1505_`` from
-0.227 to -0.052 ns on the repair's estimate; a third buffer would have put its clock
0.34 ns after the mean). Round 1's extraction found one capacitance miss,
``u_mv0.u_macro/A_DOUT[50]``, which round 2 buffered. ``B_DOUT[4]`` was buffered in
round 1.

The BIST path was not delayed. In rounds 2 to 4 ``repair_timing`` read it met after one
pin swap, on the estimate of the nets that the swap touched::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.032 | ...  u_bist/_3661_/D
       2* |       0 |       0 |        0 |      0 |     1 |    +0.0% |    0.056 | ...

and each round's extraction put it under 0 again, so no register was left under the
margin when the step ran.

Sign-off
--------

``signoff run signoff/me_core.toml --only timing`` on the result (its own output folder)::

    FAIL  electrical   19 of 20 items passed, 281 s
            fail pending/*: nothing fails under the pending row me_core:electrical:*: remove the row
    OPEN  slack        41 of 42 items passed, 285 s
            fail setup/func/slow_1p08V_125C: -0.032049 ns (at least 0), u_bist/_3654_/Q to u_bist/_3661_/D; 1 of 23520 endpoints miss
    PASS  clocks       10 of 10 items passed, 550 s
    figures: period_ns=8.333 setup_slack_ns=-0.032049 hold_slack_ns=0.081667 timed_endpoints=66570

Every electrical limit is met, and the pending row was removed. Corners, parasitics,
clocks, sdc, constrained and exceptions pass. Setup misses on the BIST endpoint alone.

=====================  ===========  ===========
figure                 run 029      run 030
=====================  ===========  ===========
setup, slow, func      -0.0406 ns   -0.0320 ns
TNS                    -0.0406 ns   -0.0320 ns
hold                   +0.082 ns    +0.082 ns
electrical             1 pin over   pass
ECO rounds             1            3 (of 4)
=====================  ===========  ===========

What followed
-------------

Since the repairs read the BIST path met where the extraction does not, the ECO now
tries the clock delays first, on the extraction, when ten endpoints or fewer miss
(commit 9a5901e). A probe round on this run's round-3 database::

    eco: clock of u_bist/_3661_ delayed through eco_skew_4_early_0: setup -0.032 to 0.056, launch 2.653, hold 0.592, clock 2.736 ns

Its routing and extraction (in the probe's own folder) then read the round as met: no
electrical miss, no clock pin over 145 ps at the typical corner, setup +0.056 ns, TNS 0
and hold +0.082 ns (``met 0 0.056 0.082``).

Not run on this run's partition: the rest of sign-off (DRC, LVS, IR, bench, gate-level
runs and the other groups stand from run 029's partition), the top's flow and sign-off,
flat timing, and the project's shift, four-state and power-cycle simulations and
``make utilization``. The ECO of commit 9a5901e that followed is run 031.
