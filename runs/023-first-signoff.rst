First full sign-off of both levels, with the project's own checks
=================================================================

``signoff run`` was started in full on ``me_core`` and on ``unadilla_me`` at the same
time, each on eight workers, on run 022's databases. Their DRC decks ran side by side
and the machine ran out of memory (48 GB)::

    Out of memory: Killed process 32598 (klayout.bin) total-vm:22170492kB, anon-rss:17459976kB

which ended the partition's run after its routing check, with no verdict. Its remaining
checks (ir, drc, lvs, rtl, mutants) were run again alone in
``build/signoff/me_core_rest``. The two levels' full runs must not share the machine.

Results of the partition's run, as far as it went:

=====================  ====================================================================
check                  result
=====================  ====================================================================
passed                 lock, design, size, bench, structure, placement, antenna, crossings,
                       grid, equiv, corners, coverage, exceptions, constrained, sdc,
                       macros, gatesim (24 of 24), power, routing
parasitics             1 of 86,667 nets partly extracted (a scan-enable branch)
electrical             317 pins over the slew limit, 104 nets over 300 fF, 3 clock roots
                       with a fanout of 16
slack                  setup -9.541 ns slow, -1.703 ns typ; hold -0.590 ns slow,
                       -0.457 ns fast; ``busy`` 0.454 ns late
clocks                 5 port registers 0.729 ns from the mean; 19 clock pins at 1,254 ps
=====================  ====================================================================

The top's run passed setup everywhere, clocks, routing, antenna, IR, gatesim, rtl and
mutants, and failed hold by 0.199 ns (``u_core/bist_fail[8]`` into
``u_status_cdc``) and output hold on ``scan_out`` by 0.361 ns, port buffers on its own
two chain outputs, its crossings (76 unlisted configuration crossings) and its
structure (the register map's unused bits). The crossings and structure entries were
then written from the run's drafts and the netlist, and a run of those two checks alone
(``build/signoff/try_top_cdc``) passed both. The memory shortage also killed one of the
top's DRC decks::

    error run: klayout exited with -9: no output; see .../unadilla_me/drc/extra4.log

and its LVS and levels checks failed for want of a partition run that passes. The top's
verdict was FAIL, with its recorded figures in ``runs/signoff.csv`` (setup +0.591 ns,
hold -0.361 ns, power figure 7.37 mW). In the partition's rerun of its last checks, LVS (12 of 12), IR (2 of 2),
rtl (6 of 6) and mutants (2 of 2) passed; its DRC deck was still running when this pass
ended, so the partition's DRC on this GDS is not judged (run 021's GDS, with the same
cells and a different grid, had 0 violations in 862 rules).

The project's own checks on the routed levels:

=============================  ============  ================================================
check                          result        note
=============================  ============  ================================================
scan-shift (both levels)       PASS          10 chains flushed, ``vdd_me_req`` never low in
                                             test mode
scan-shift-negative            fails, as it  two scan inputs swapped
                               must
four-state, netlists           PASS          no control output unknown after reset
four-state-negative            fails, as it  ``vdd_me_req`` buffer left without input
                               must
power-cycle, netlists          FAIL          vectors and strobes one cycle early in Icarus
utilization                    FAIL          55.0% against 53 +/- 1
flat-timing                    FAIL          setup -9.744 ns, hold -0.847 ns (slow), one
                                             net partly extracted
flat-timing-negative           fails, as it  a cut parasitics file, and a 2 ns period
                               must
=============================  ============  ================================================

Flat timing shows what neither level's run can: the top's registers on ``clk`` arrive
at 5.43 ns (slow, mean) and the partition's at 4.42 ns, so a top register launches 0.97
ns after the partition register that captures from it. The top's tree balanced its
registers to the partition's latest clock tree path (3.54 ns) and not to its mean
(2.43 ns). The worst flat hold path, -0.847 ns, lies inside the partition.

The flat-timing script first stopped on a line it did not know in OpenROAD's annotation
report, the loads of a partly extracted driver::

    Found 1 partially unannotated drivers.
     u_core/u_search\/fanout51503/X
      u_core/u_search\/lane_rows\[3\].u_lane_row\/_5360_/SCE

It now reads such lines as the driver's unreached loads, checks that they exist, and
still fails the session on the partly extracted net.

Left for the next pass: repair of the routing detours in ``me_core`` (an ECO stage on
the routed database that gets past DRT-1010, or repair at global route that finishes),
hold repair with margin at both levels, the top's tree balanced to the partition's
mean arrival, port buffers on the top's chain outputs, the partly extracted net, and
the flow-control defect of the bench's run ``stall``.
