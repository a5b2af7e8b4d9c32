ECO met on the extraction, and sign-off of both levels
=======================================================

This run is ``make me_core-final me_core-abstract`` at commit e070eb2 from run 028's
routed partition, 8 threads, then the top's flow, full sign-off of both levels and the
project's own scripts. It is the first full ECO stage with the clock delay placed after
the electrical repairs (run 031).

The partition's ECO
-------------------

Rounds 0 and 1 repeated runs 030 and 031 exactly. Round 2 buffered the one capacitance
miss that round 1 left, delayed the BIST register's clock by one buffer on the
extraction and routed 44 nets again::

    round 0: missed 5 -0.504 -0.013
    round 1: missed 1 -0.032 0.082
    round 2: eco: electrical misses at the slow corner: {u_mv0.u_macro/A_DOUT[50]}
    round 2: eco: 1 slew and capacitance buffers, 0 sized up
    round 2: eco: clock of u_bist/_3661_ delayed through eco_skew_2_early_0: setup -0.032 to 0.056, launch 2.709, hold 0.592, clock 2.736 ns
    round 2: eco: 16 cells new, changed or moved, 44 nets to route again
    round 2: met 0 0.056 0.082
    eco: build/flow/me_core/6_eco.r2.odb passed on after 2 repair rounds

The stage took 4,810 s, the final stage 93 s. Round 2's figures are the second probe's
of run 031, as expected. The pending row for the partition's setup was taken out before
sign-off, because the extraction read every limit as met.

The top's flow and a missing dependency
---------------------------------------

With the new views, ``make unadilla_me-final unadilla_me-abstract`` ran again only the
top's floorplan (whose output did not change), the ECO and the final stage. The top's
stages from placement on time against the partition's Liberty views, and its clock tree
is balanced to the partition's mean arrival (the ``.mean`` file written beside each view),
but only the floorplan hashed the views. A new partition therefore left the top's repairs
and tree as they were. Here the mean had not moved (2.386 ns at the slow corner, the
figure that the top's tree was built to), so no result was wrong, but a later change
could have been missed. Commit 495937b adds the views and the mean files to the inputs
of every timing stage of the top. The partition's own stage hashes are unchanged, which
was checked stage by stage before the top was run again.

The top then ran from global placement to its views in about 6 minutes: no global-route
overflow, 0 DRC after detailed routing, and its ECO read the extraction as met with no
repair (``round 0: kept 0 0.474 0.043``).

Sign-off
--------

``signoff run signoff/me_core.toml -j 8 --record``::

    PASS  parasitics   3 of 3 items passed, 507 s
    PASS  electrical   19 of 19 items passed, 508 s
    PASS  slack        42 of 42 items passed, 541 s
    PASS  clocks       10 of 10 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1824 s
    PASS  lvs          12 of 12 items passed, 2196 s
    PASS  drc          3 of 3 items passed, 8304 s
    SIGNOFF PASS me_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The worst setup slack is +0.0556 ns at the slow corner (``u_window/_29486_`` to a lane
row register), and the BIST endpoint that run 030 missed now has its delayed clock.
Hold is +0.0817 ns at the fast corner.

DRC took 8,304 s (run 029: 6,809 s), with the top's flow and the project's scripts
running beside it. The pending rows for the partition's setup and for flat timing were
taken out, and with the partition passed, the row for the top's ``levels`` check too.
``signoff run signoff/unadilla_me.toml -j 8 --record``, run alone after the partition::

    PASS  slack        39 of 39 items passed, 98 s
    PASS  electrical   19 of 19 items passed, 98 s
    PASS  clocks       16 of 16 items passed, 112 s
    PASS  ir           3 of 3 items passed, 1076 s
    PASS  lvs          10 of 10 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1501 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS unadilla_me: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.545 ns and hold +0.043 ns (``u_config_cdc/_092_`` to a scan input of
``u_status_cdc`` at the fast corner). The drop analysis fed VDD_ME, VSS and VDD at the
414, 420 and 276 crossings of the plan's straps.

The project's own scripts
-------------------------

Every script ran on the routed levels of this run, and each negative run failed as it
must.

=======================================  ===============================================================================================================
script                                   result
=======================================  ===============================================================================================================
``make flat-timing``                     PASS in every mode and corner: setup +0.064 ns (func, slow), hold +0.025 ns (fast)
``make flat-timing-negative``            missing and cut parasitics and a 2 ns period fail
``make utilization``                     PASS, 52.5% over both levels, with every floorplan and scan target
``make flow-check-negative``             a turned SRAM fails
``make scan-shift``                      PASS, 8 chains of 1,317 flops, 434 on ``clk`` and 216 on ``pclk``; ``vdd_me_req`` low in 0 ``test_mode`` cycles
``make scan-shift-negative``             two swapped scan inputs fail (4 errors)
``make four-state SIM_DESIGN=netlist``   PASS, 0 of 666 always-on state bits unknown after the resets
``make four-state-negative``             the cut ``vdd_me_req`` buffer fails
``make power-cycle SIM_DESIGN=netlist``  PASS, two power cycles, 446 s
=======================================  ===============================================================================================================

The floorplan check of the placed top (``make unadilla_me-check``, not in CI) had failed
utilization since run 025 (49.3% against 53 +/- 1%), because it counted the partition's
placement, before its tree and repairs, while the top places the routed partition's
views. Commit 3bbb017 counts the routed partition instead; the check then reads 52.3%
and passes, as does ``make flow-check``.

In flat timing the top's registers are clocked 0.040 ns after the partition's launch
registers that feed them at the slow corner (mean arrivals), and the partition's capture
registers 0.063 ns before the top's launch registers.

========================  ===================  ===========================
figure                    run 030              run 032
========================  ===================  ===========================
``me_core`` setup (slow)  -0.032 ns            +0.0556 ns
``me_core`` hold (fast)   +0.082 ns            +0.0817 ns
flat setup (func, slow)   -0.041 ns            +0.064 ns
flat hold (fast)          +0.025 ns            +0.025 ns
top setup                 +0.555 ns (run 029)  +0.545 ns
top hold                  +0.025 ns (run 029)  +0.043 ns
sign-off                  not run in full      SIGNOFF PASS at both levels
========================  ===================  ===========================

A stricter antenna probe
------------------------

The sign-off's antenna and DRC checks pass. The kit's antenna deck, however, counts a net
as protected when a diode joins it through any metal, including one above the layer
being judged. A probe ran a copy of that deck without this allowance (the copy is made
by command from the kit's deck and is not kept here) on the top's GDS, with the
partition inside. It took 62 minutes and 4.6 GB, and it lists 23 markers on two nets.
The markers sit on the gate shapes inside two SRAMs:

==================================  ======================  ==========================
SRAM (top coordinates)              cumulative ratio        rule
==================================  ======================  ==========================
``u_ref_full1`` (1253.5, 170.5)     236.0 (Metal1 to 4)     Ant.b, at most 200
``u_mv0`` (2791.5, 780.5)           200.5 (Metal1 to 3)     Ant.b, at most 200
==================================  ======================  ==========================

The net into ``u_ref_full1`` is over 220, which is the most that is accepted for this
stricter count. It has not been traced to its pin, nor repaired. A diode beside the
SRAM pin in the partition's ECO, with the ECO and sign-off run again, is the expected
fix. Both nets lie inside the partition, none on the boundary between the levels.

