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

The first run of ``signoff run signoff/me_core.toml -j 8 --record`` started at once on
the final partition. Some 20 minutes in, with the partition's DRC decks, a run of the
top's sign-off started beside it (to read the top's figures early), the stricter antenna
deck and the BIST netlist builds all running, the machine ran out of its 47 GB and the
kernel killed the sign-off's own process (dmesg: python3, 8.3 GB). Its 18 checks that
had finished passed, and it gave no verdict. Partial runs (``--only``) then passed the
partition's LVS, gate-level simulation, RTL match, mutants, clocks and constraints, and
power and IR drop at both levels, but partial runs are no sign-off.

The partition's whole run was then started again alone on the same databases (at
most 23 GB in use, sampled each minute) and passed in 2 h 43 min, its DRC decks taking 9,781 s::

    PASS  slack        42 of 42 items passed, 551 s
    PASS  gatesim      24 of 24 items passed, 928 s
    PASS  power        3 of 3 items passed, 1280 s
    PASS  mutants      2 of 2 items passed, 1808 s
    PASS  ir           2 of 2 items passed, 1910 s
    PASS  lvs          12 of 12 items passed, 2175 s
    PASS  rtl          6 of 6 items passed, 2639 s
    PASS  drc          3 of 3 items passed, 9781 s
    SIGNOFF PASS me_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's whole run followed and passed in 19 minutes, its LVS and DRC with the
partition as a black box that had passed its own::

    PASS  slack        39 of 39 items passed, 82 s
    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  lvs          10 of 10 items passed, 730 s
    PASS  ir           3 of 3 items passed, 734 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS unadilla_me: 30 passed; not applicable: frozen, rebuilt, faults, record

Every other check of both runs passed as well. The mutants that survive are those that
``tb/README.rst`` lists. Both runs wrote their figures to ``runs/signoff.csv``.

===========================  ==================  ==================
figure                       ``me_core``         ``unadilla_me``
===========================  ==================  ==================
setup, slow corner           +0.0582 ns          +1.0862 ns
hold, fast corner            +0.0851 ns          +0.0800 ns
timed endpoints              69,430              4,304
sign-off's synthesis         72,040 cells        2,396 cells
cell area                    1,593,910 um2       82,013 um2
wire length                  6,814,020 um        329,961 um
power (typ, steady state)    133.35 mW           140.37 mW (both)
===========================  ==================  ==================

Power and IR drop are taken on the steady state of the workload run, from 8,329 to
351,148 ns, at the typical corner. The top counts the partition with the 133.3 mW of
the partition's own run::

    me_core       ir     VDD_ME 0.059167 % (at most 1.2), 0.71 mV at clkbuf_7_12__f_clk_regs
                         VSS    0.072167 % (at most 1.2), 0.866 mV at delaybuf_100_clk
    unadilla_me   ir     VDD_ME 0.023917 % (at most 0.4), 0.287 mV at u_core
                         VSS    0.096417 % (at most 0.4), 1.16 mV at delaybuf_91_clk
                         VDD    0.071167 % (at most 0.4), 0.854 mV at delaybuf_23_clk

The drops add to 0.083% on VDD_ME and 0.169% on VSS across the levels.

Hand-off and flat timing
------------------------

``make handoff HANDOFF_RUN=036`` then built and checked the 35 views from the routed
databases and the sign-off folders in 2 minutes (the tree held the sign-off's new
``runs/signoff.csv``, so the manifest marks it as changed)::

    handoff gds: build/flow/unadilla_me/6_final.gds holds me_core once, as in build/flow/me_core/6_final.gds, with its 388 cells
    handoff liberty: build/handoff/me_core_slow.lib: clk clock tree path 2.108 to 3.192 ns, registers' mean arrival 2.429 ns
    handoff liberty: build/handoff/unadilla_me_slow.lib: clk clock tree path 2.931 to 4.015 ns, registers' mean arrival 3.368 ns
    handoff upf: iso_core_outputs: all 62 outputs of PD_CORE drive sg13g2_and2_1
    handoff manifest: 35 views of run 036 at 5f31bd17c3caf41f1d2fd5d148c31faa5961ec79 (dirty) in build/handoff/MANIFEST

Flat timing of both levels on the sign-off's netlists and extraction passed with both
sets of constraints, with no unconstrained endpoint:

=====================  ===================  ===================
figure                 hand-off SDC         project's SDC
=====================  ===================  ===================
setup, func, slow      +0.084 ns            +0.084 ns
setup, func, typ       +2.320 ns            +2.312 ns
setup, func, fast      +2.932 ns            +2.921 ns
hold, fast             +0.080 ns            +0.074 ns
setup, shift, slow     +25.035 ns           +25.103 ns
=====================  ===================  ===================

The figures differ only on port paths. The hand-off SDC carries the clock arrival that
the top's sign-off measured at the register nearest the mean, timing the partition
through its views (1.572 ns at the fast corner, early 1.493 ns), while the project's SDC
has the sign-off command's helper measure it again in the flat netlist (early 1.483 ns).
So the worst hold path, ``tile_data[22]`` to ``u_tile_in/_27_``, reads +0.084 ns on the
hand-off SDC and +0.074 ns on the project's, where the internal path
``u_ownership/_813_`` to ``_834_`` reads +0.080 ns on both. ``make flat-timing-negative``
failed on each of its three bad inputs, as it must.

The project's own scripts
-------------------------

The steps of ``make signoff-own`` ran again on run 036's routed levels after both whole
sign-off runs, the hand-off and flat timing above first, and each passed, with each
negative failing as it must (the same results as a first pass on the netlists of the
stopped runs, where the power cycle took 215 s and the BIST runs 2,096 s):

==========================================  ==========================================================================================
script                                      result
==========================================  ==========================================================================================
``make flat-timing``                        PASS in every mode and corner on both SDC sets (Hand-off and flat timing)
``make flat-timing-negative``               missing and cut parasitics and a 2 ns period fail
``make utilization``                        PASS, 53.5% over both levels, with every floorplan and scan target
``make flow-check-negative``                a turned SRAM fails
``make scan-shift``                         PASS, chains of 1,375 and 1,376 flops, 463 on ``clk`` and 216 on ``pclk``; ``vdd_me_req`` low in 0 ``test_mode`` cycles
``make scan-shift-negative``                two swapped scan inputs fail
``make four-state SIM_DESIGN=netlist``      PASS, 0 of 697 always-on state bits unknown after the resets
``make four-state-negative``                the cut ``vdd_me_req`` buffer fails
``make power-cycle SIM_DESIGN=netlist``     PASS, 5 frames and 30 vectors checked after wake-up, 238 s
``make antenna-strict``                     PASS, highest cumulative ratio 201.8 against 220
``make antenna-strict-negative``            the long wire fails and the short one passes
``make bench-bist-netlist``                 PASS, 7 BIST runs read pass and no flag, every word of all 13 SRAMs written and read at their BIST ports, 2,183 s
``make bench-bist-netlist-negative``        bit 17 of word 300 of ``u_ref_full1`` held at 0 reads ``BIST_FAIL`` 0002 alone
==========================================  ==========================================================================================

In flat timing the partition's registers spread over 0.994 ns of clock arrival at the slow
corner (3.244 to 4.238 ns), the ECO's clock delays included, and the top's registers
that the partition feeds are clocked 0.114 ns after the partition's launch registers
(mean arrivals).

Not run
-------

``signoff run --release``, with its extra DRC rules, has not been run on run 036. The
BIST_FAIL half of the ``presetn`` read sweep reads 0 in every RTL run, since no RTL run
can make BIST fail, so only the STATUS half can show a stale copy.
