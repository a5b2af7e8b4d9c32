RTL repairs and a new layout
============================

Six faults of the RTL were found at the top's pins, and two of the bench's figures
measured less than the specification asks. This run records the repairs, the bench
runs that failed before them, and the new layout of both levels from the repaired RTL.
The machine's build folder of runs 034 and 035 was gone at the start, so the layout is
built from an empty build folder at commit bf026c1 (the RTL of every later commit of
this run is the same).

Faults and the runs that found them
-----------------------------------

Each fault has a check in the bench that failed on the RTL before its repair and passes
after it. The commits that change the RTL name the run.

=====================================  ==========================  ==========================================================
fault                                  run, failing line           repair
=====================================  ==========================  ==========================================================
a first start of frame transferred     ``power``: frame 18         frames go to the core only when it ran in the cycle of
in the first cycle of ON is lost,      unfinished, 143 of 576      their grant (``me_sequencer``, commit ac99faf)
both streams stop                      tile words, no vector
tiles three frames ahead of the        ``power``: frame 14 block   a stream two frames ahead waits at its next start
reference: the third owner is          0 06740300, expected        (``me_ownership``, commit 09cbf45)
dropped                                06e00d09, then a hang
``presetn`` between a core frame's     ``power``: ``vdd_me_req``   each pending owner carries the frame size of the first
two starts: SLEEP for good             high 33 cycles after the    start (``me_ownership``, ``me_edge_stage``, 09cbf45)
                                       frame owed nothing
``STATUS`` read around the release     ``reset_apb``: reads from   the status copy on the ``pclk`` side is not reset
of ``presetn`` gives 0                 -2 to 4 read 00000000       (``me_status_cdc``, commit 39bc900)
an event counted before ``presetn``    ``reset_apb``:              the ``pclk`` side of the event crossing is not reset
counted again after it                 ``FRAME_COUNT`` 1 after     (``me_event_cdc``, 39bc900)
                                       the release, 11 of 18
                                       offsets
254 to 306 cycles between blocks at    ``workload``: 260,          one flush line for the four copies of the last column,
row starts                             ``edges``: 294              the next row granted after it, deeper write queues
                                                                   (``me_ref_encoder``, ``me_admission``, ``me_ltp``,
                                                                   commit bf026c1)
=====================================  ==========================  ==========================================================

The ON-entry sweep of ``power`` places each frame's first start 16 to 22 cycles after
``vdd_me_good`` rises at the pin. Before the repair the start at 19, the first cycle of
ON, was lost with each order of the two starts. After it::

    NOTE ON entry, ref_sof first, first start and owner: 16:e 17:e 18:e 19:e 23:c 23:c 23:c

The starts planned at 20 to 22 wait at the pins, with ready low, until the core's intake
is out of its reset.

Row starts
----------

The reference coder flushed each row with four copies of its last column, 56 cycles taken
only where the stream left a cycle free, and the first word of the next row waited until
both write queues had drained. At one row start of a 16x3 frame the gate for the row's
last columns opened at cycle 20135, the flush ran from 20181 to 20237, the queues were
empty at 20244 and the first word came at 20247, and block 0's last tile word was taken
270 cycles after the previous block's. The four copies are equal, so one line of 14 words
now writes the codes of all four, the next row is granted as soon as that line is in the
coder, and the half and quarter write queues hold 24 entries (16 and 12 before). Largest
spacing between tile last words, both streams at full rate, three frames of W x 3::

    W        2    3    4    7   11   14   16   120x68
    before 271  266  272  260  240  260  270  260
    after  240  240  240  240  240  240  240  240

The cycle model now has the flush line and the row start, and gives 1,959,085 cycles for
a 1080p frame at full rate (1,959,082 before, without the flush). The repair adds 453 flop
bits, nearly all queue entries.

Bench figures
-------------

``block_cycles`` was taken only between vectors of one block row. It now takes every
interval between consecutive blocks of a frame, row starts included, and the runs
``workload`` and ``edges`` fail on any interval over 240. The run ``workload`` plays five
full-rate frames of 10x4 blocks, textured everywhere, and prints ``steady_begin_ns`` and
``steady_end_ns`` (8,329 and 351,148 ns), the window from which both levels' sign-off
takes the activity for power and IR drop.

On the repaired RTL::

    PASS  bench        16 of 16 items passed        (unadilla_me; me_core 15 of 15)
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_block_cycles=240 bench_latency_cycles=700 bench_latency_spread_cycles=0

The same mutants survive as on the frozen RTL. The Icarus four-state and power-cycle
runs pass on the RTL.

The partition's layout
----------------------

A first start of the partition's flow at commit 3f3f630 (the RTL before the row-start
repair) reached global routing and was stopped when that repair changed the partition.
The flow was started again at commit bf026c1, on eight threads for OpenROAD and four for
Yosys, on a machine otherwise running the sign-off's function checks and the CI parts::

    stage            time      setup WNS   TNS        hold
    synthesis         127 s    (72,053 cells)
    global place      542 s
    resize            936 s    -7.941 (electrical repair only)
    detailed place    219 s    +0.112      0.000      -0.566
    scan               19 s    8 chains of 1,375 to 1,376 flops
    clock tree        304 s    -0.020      -0.020     +0.051
    global route     3858 s    -0.354      -1.509     +0.100
    detailed route   4812 s    -0.373      -2.685     -0.086 (the stage's own estimate)

The row-start repair added 436 flops to the chains (1,321 a chain in run 035). Global
routing left 71 overflowing edges (42 in run 035), in two groups at the mouths of the west
column's channels, and its repair ended at -0.354 ns on 18 endpoints, the worst in
``u_search/u_flash``. Before the repair the worst paths were again the vector-field read
into ``u_search/u_candidates`` (-1.540 ns). Detailed routing ended with 0 violations after
two antenna rounds::

    [INFO GRT-0012] Found 155 antenna violations.
    [INFO GRT-0015] Inserted 275 diodes.
    [INFO GRT-0012] Found 4 antenna violations.
    [INFO GRT-0015] Inserted 4 diodes.
    [INFO ANT-0002] Found 0 net violations.

The first ECO stage (commit bf026c1's flow) ran four extractions on the routed
partition::

    round 0: missed 15 -0.532 -0.055
    round 1: missed 0 -0.447 0.075
    round 2: missed 0 -0.086 0.085
    round 3: missed 0 -0.100 0.085
    round 3: no better than round 2 (0 misses, -0.086 ns), whose database is kept

Its worst path left ``u_search/u_vector_field/_1855_`` in the channel between ``u_mv2``
and ``u_mv3``, ran 450 um south through a buffer tree to the inverter ``_1297_`` in the
channel between ``u_mv0`` and ``u_mv1``, came back north through two more buffers to
gates beside the register, and then went south again into ``u_search/u_candidates``:
1,267 um of wire for cells 91 um apart, and a ``sg13g2_nand3_1`` at the end of a 0.32 pF
wire (0.85 ns). The repairs sized the buffers of that detour but kept its route, and
clock delays on the five capture registers were not kept, since their setup stayed
negative.

Closing the partition
---------------------

Three changes to the flow followed from those paths (commits d3a0c61, 7932973 and
0d4c5ac), and the ECO stage ran again from the same routed database:

- Detour cuts (``flow/eco_detours.tcl``): in each repair round, ahead of the setup
  repair, a run of buffers and inverters on a failing path that leaves a cell's
  neighbourhood and comes back is cut, the first cell back fed from the net before the
  run (through an inverter where the run inverts). In a first try the cuts took their
  source from nets with eight loads already, and the electrical repair after the setup
  repair then put a ``sg13g2_buf_1`` on the worst path in each round: the setup repair met
  its estimate (+0.032 and +0.069 ns) and the extractions read -0.482 and -0.440 ns. That
  try was stopped after two rounds. A cut now takes a source below the fanout limit, and
  the setup repair runs once more after the late electrical repair.
- The rounds then read::

      round 0: missed 15 -0.532 -0.055
      round 1: missed 0 -0.109 0.075   (3 detours cut in u_vector_field and u_window)
      round 2: missed 0 -0.062 0.085   (2 more in u_window)
      round 3: missed 0 -0.015 0.085   (clock delays on four u_candidates registers)
      round 4: missed 0 -0.000 0.085

  in 6,491 s. The repairs read each round's last paths met on their estimate (+0.057 and
  +0.059 ns after rounds 1 and 2) where the extraction gave -0.109 and -0.062 ns, so the
  setup repair, at its margin of 0.05 ns, left them alone.
- Sizing on the extraction (``flow/eco_size.sh``, stage ``6_size``): each cell of 0.15 ns
  or more on a path that misses on the kept round's extraction is swapped in place for
  the next stronger cell of its kind, judged on that extraction; the swapped cells' nets
  are routed again and extracted in a session of their own::

      eco: u_search/u_vector_field/fanout49176 (0.293 ns) sized to sg13g2_buf_4: slack at u_search/u_candidates/_1504_/D -0.000 to 0.102 ns, worst -0.000 to 0.058 ns
      eco: u_search/u_vector_field/fanout49175 (0.283 ns) sized to sg13g2_buf_4: slack at u_search/u_candidates/_1504_/D 0.102 to 0.134 ns, worst 0.058 to 0.058 ns
      eco: u_search/u_candidates/rebuffer61616 (0.187 ns) sized to sg13g2_buf_8: slack at u_search/u_candidates/_1504_/D 0.134 to 0.139 ns, worst 0.058 to 0.058 ns
      sized: met 0 0.058 0.085

  The stage took 1,204 s, with 5 nets routed again, 0 DRC and 0 antenna violations.

The final stage wrote the partition from the sized database (63 s, GDS 22 s), with 8
chains of 1,375 to 1,376 flops and a design area of 3,278,252 um2 (56% of the
partition's core), and the three views took 72 to 75 s each.

The top
-------

The top ran from synthesis (2,397 cells) to its views in about 8 minutes on the
partition's new views: no global-route overflow, 0 DRC after detailed routing, 2 chains
of 463 and 216 flops, and its ECO read the extraction as met with no repair
(``round 0: kept 0 1.086 0.035``); the sizing stage passed it on unchanged.

Sign-off
--------

``signoff run signoff/me_core.toml -j 8 --record`` started at once on the final
partition. Every check that finished passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  bench        15 of 15 items passed, 154 s
    PASS  crossings    2 of 2 items passed, 229 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 295 s
    PASS  placement    3 of 3 items passed, 317 s
    PASS  antenna      1 of 1 items passed, 402 s
    PASS  grid         7 of 7 items passed, 441 s
    PASS  parasitics   3 of 3 items passed, 448 s
    PASS  electrical   19 of 19 items passed, 449 s
    PASS  corners      12 of 12 items passed, 458 s
    PASS  slack        42 of 42 items passed, 459 s
    PASS  power        3 of 3 items passed, 939 s
    PASS  macros       15 of 15 items passed, 962 s
    PASS  routing      6 of 6 items passed, 1065 s

The slack reports give +0.0582 ns setup at the slow corner and +0.0851 ns hold at the
fast corner, the flow's own figures. The power check took its activity from 8,329 to
351,148 ns of the workload run. Some 20 minutes in, with the partition's DRC decks, a
run of the top's sign-off started beside it (to read the top's figures early), the
stricter antenna deck and the BIST netlist builds all running, the machine ran out of
its 47 GB and the kernel killed the sign-off's own process; DRC, LVS, IR drop, gate-level
simulation, the RTL match and the mutants had not finished, and the run gave no verdict.
The top's run was stopped after its slack (+1.086 ns setup, +0.080 ns hold at the fast
corner), electrical, clocks, sdc, constrained, exceptions, equiv, structure, routing,
coverage and bench checks had passed; its LVS could not pass before the partition's.
A whole run of the partition takes over two hours; it must run with no other deck beside
it.

Power and IR drop on the steady workload were then taken by ``signoff run --only
power,ir`` on each level (a partial run, no sign-off)::

    me_core       PASS  power  133.35 mW (internal 103.09, switching 30.23, SRAMs 31.57)
    me_core       PASS  ir     VDD_ME 0.059167 % (at most 1.2), 0.71 mV at clkbuf_7_12__f_clk_regs
                               VSS    0.072167 % (at most 1.2), 0.866 mV at delaybuf_100_clk
    unadilla_me   PASS  power  7.024 mW
    unadilla_me   PASS  ir     VDD 0.071167 % (at most 0.4), 0.854 mV at delaybuf_23_clk

``signoff run signoff/me_core.toml --only lvs`` then passed on the partition's GDS::

    PASS  lvs          12 of 12 items passed, 1405 s

and the checks that the stopped run had left, but DRC, in another (``--only
clocks,gatesim,rtl,mutants,sdc,constrained,exceptions``)::

    PASS  gatesim      24 of 24 items passed, 350 s
    PASS  exceptions   3 of 3 items passed, 553 s
    PASS  clocks       10 of 10 items passed, 554 s
    PASS  constrained  19 of 19 items passed, 554 s
    PASS  sdc          20 of 20 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 587 s
    PASS  rtl          6 of 6 items passed, 1141 s

The mutants that survive are those that ``tb/README.rst`` lists. Every check of the
partition has thus passed on run 036's layout except DRC, which no run has finished;
these partial runs are no sign-off, which only a whole run gives.

The top's analysis takes the partition's power from the partition's own whole run, which
had not finished, so it read 0 mW for ``me_core`` and its VDD_ME (0%) and VSS (0.072%)
figures leave out the partition's current; they are not taken as measured. Run 032's
partition drew 119.2 mW on the earlier workload.

The project's own scripts
-------------------------

On run 036's routed levels (the top's netlist and parasitics from the stopped run of its
sign-off, which wrote them):

==========================================  ==========================================================================================
script                                      result
==========================================  ==========================================================================================
``make flat-timing FLAT_CONSTRAINTS=flow``  PASS in every mode and corner: setup +0.084 ns (func, slow), hold +0.074 ns (fast)
``make flat-timing-negative``               missing and cut parasitics and a 2 ns period fail
``make utilization``                        PASS, 53.5% over both levels, with every floorplan and scan target
``make flow-check-negative``                a turned SRAM fails
``make scan-shift``                         PASS, chains of 1,375 and 1,376 flops, 463 on ``clk`` and 216 on ``pclk``; ``vdd_me_req`` low in 0 ``test_mode`` cycles
``make scan-shift-negative``                two swapped scan inputs fail
``make four-state SIM_DESIGN=netlist``      PASS, 0 of 697 always-on state bits unknown after the resets
``make four-state-negative``                the cut ``vdd_me_req`` buffer fails
``make power-cycle SIM_DESIGN=netlist``     PASS, 5 frames and 30 vectors checked after wake-up, 215 s
``make antenna-strict``                     PASS, highest cumulative ratio 201.8 against 220
``make antenna-strict-negative``            the long wire fails and the short one passes
``make bench-bist-netlist``                 PASS, 7 BIST runs read pass and no flag, every word of all 13 SRAMs written and read at their BIST ports, 2,096 s
``make bench-bist-netlist-negative``        bit 17 of word 300 of ``u_ref_full1`` held at 0 reads ``BIST_FAIL`` 0002 alone
==========================================  ==========================================================================================

In flat timing the partition's registers spread over 0.994 ns of clock arrival at the slow
corner (3.244 to 4.238 ns), the ECO's clock delays included, and the top's registers
that the partition feeds are clocked 0.114 ns after the partition's launch registers
(mean arrivals).

Not run
-------

The whole sign-off of both levels, the hand-off (which takes its views from the
sign-off's folders), flat timing on the hand-off SDC, and the top's VDD_ME and VSS drop
with the partition's power have not been run to their end on run 036. The BIST_FAIL half of the ``presetn`` read sweep reads
0 in every RTL run, since no RTL run can make BIST fail, so only the STATUS half can show
a stale copy.
