Four-state and power checks
===========================

Unadilla-ME keeps its always-on logic on VDD and switches ``me_core`` on
VDD_ME, with a clamp on every partition output. The top-level bench runs on two
values and sees neither unknown state nor a partition without supply. Two short
Icarus Verilog simulations in ``tests/sim`` cover that ground. The first resets
the top from unknown state, and the second takes VDD_ME away and brings it back
in the middle of a stream.

Four-state reset
----------------

``four_state_tb`` starts ``unadilla_me`` with every flop and memory unknown and
every input known. Both clocks run for four cycles before ``rst_n`` and
``presetn`` are asserted together for eight ``clk`` cycles. From the third cycle
of the resets to the end of the run, every ``clk`` and ``pclk`` sample checks
the signals below. Until ``vdd_me_good`` first rises, and again after it falls,
every output of ``u_core`` is forced unknown. After the resets the run reads
``ID`` and ``STATUS``, wakes the partition through ``CONTROL``, holds it in ON
for 200 cycles and puts it back to OFF.

=========================================  ==================================================
signals                                    rule
=========================================  ==================================================
``ref_ready``, ``tile_ready``,             known
``mv_valid``, ``stat_frame_done``,
``stat_flash``, ``stat_ref_hold``,
``stat_active``, ``vdd_me_req``
``pready``, ``pslverr``, ``irq``           known at every ``pclk`` sample
clamp enable                               known, and low while VDD_ME is off
clamped outputs of ``u_core``              all zero while the clamps are closed
control outputs of ``u_core``              known while the clamps are open
=========================================  ==================================================

``prdata`` and ``mv_data`` are not judged. The run also reports how many
always-on state bits are still unknown after the resets and how many bits of
the partition its own reset leaves unknown.

Power cycle
-----------

``power_cycle_tb`` plays the ``power`` case, five frames of 3x2 blocks owned by
the edge stage, the core, the core, the edge stage and the core. Frame 0 starts
with the partition off, and the partition wakes during it. Frames 1 and 2 run
in the core. ``power_request`` is cleared after two tiles of frame 2, so frame 3
goes to the edge stage and the sequencer reaches OFF during it. The supply stays
off until frame 3 has delivered all its tiles. The partition then wakes for
frame 4, which restarts without a temporal candidate.

VDD_ME counts as gone from the fall of ``vdd_me_good``, with ``vdd_me_req``
low, until ``vdd_me_good`` rises again. Before the first wake the partition has
never had supply. In that time the partition holds nothing known.

==================================  ==========================================================
state in ``u_core``                 how it is made unknown
==================================  ==========================================================
outputs                             ``force`` to x until ``vdd_me_good`` rises
behavioural registers (RTL)         assigned x from the bench once, at the cut
SRAM arrays and read registers      every word assigned x once, at the cut
kit flops and latches (netlist)     the cell's timing-check ``notifier`` is toggled, which
                                    turns the primitive's state to x, and the cell outputs
                                    are forced to x until ``vdd_me_good`` rises
==================================  ==========================================================

The assignments come from a task that ``tests/sim/state_lists.py`` writes into
the build folder from the Verilog that yosys wrote for the design. After the cut
the run counts the unknown bits of the partition and fails unless all of them
are unknown. The always-on logic keeps its clocks and its supply throughout.

=========================  ====================================================================
check                      rule
=========================  ====================================================================
top ports                  every output known at every sample after the resets
always-on state            no flop or latch output that was known goes unknown
clamps                     closed and all clamped outputs zero while VDD_ME is off, clamped
                           outputs zero whenever the clamps are closed, control outputs of
                           ``u_core`` known whenever they are open
vectors                    every vector equal to ``mv.hex`` bit for bit, edge-stage frames
                           zero apart from bit 29 and bit 30 on the last block
timing                     vector 700 cycles after its tile's last word, ``stat_frame_done``
                           300 cycles after the frame's last tile word with the flash bits
                           of ``status.hex``
sequence                   ``vdd_me_req`` rises twice and falls once, two supply cuts,
                           STATUS in ON without power fault at the end
=========================  ====================================================================

Running
-------

The targets are in ``tests/sim/sim.mk``, which the Makefile includes. They run
from the project root with ``PDK_ROOT`` set and need Icarus Verilog 13, yosys
with ``read_slang`` and Python 3. Each prints the run's notes
and failures, then one line with PASS or FAIL, and exits non-zero on failure.
Logs go to ``build/sims/rtl`` or ``build/sims/netlist``.

==========================================  ================================================
command                                     effect
==========================================  ================================================
``make four-state``                         four-state reset on the RTL
``make power-cycle``                        power cycle on the RTL
``make four-state SIM_DESIGN=netlist``      four-state reset on the routed netlists
``make power-cycle SIM_DESIGN=netlist``     power cycle on the routed netlists
``make four-state-negative``                four-state reset on a routed top whose
                                            ``vdd_me_req`` buffer has no input, which
                                            must fail
==========================================  ================================================

``SIM_TOP_NETLIST`` and ``SIM_CORE_NETLIST`` default to
``build/flow/unadilla_me/6_final.v`` and ``build/flow/me_core/6_final.v``, which
the flow's rules bring up to date first. The top's netlist instantiates
``me_core``, and the partition's netlist supplies it. Setting both to other
files, such as the final netlists, runs the checks on those.
``SIM_RTL_DIR`` points the RTL runs at another copy of the RTL and ``SIM_DIR``
moves their build folder.

Icarus Verilog 13 does not elaborate the partition's RTL. It rejects the array
parameter in ``me_lane_row`` and the variable indexes into multi-dimensional
packed arrays in ``me_ltp_level``, ``me_output``, ``me_scheduler``,
``me_select``, ``me_vector_field`` and ``me_window``, and stops on an internal
assertion. The RTL runs therefore compile the always-on RTL as written and take
the partition from ``tests/sim/elaborate.tcl``, which elaborates it with
``read_slang``, turns its processes into flops and multiplexers with ``proc``
and flattens it, with no optimization. An ``if`` on an unknown condition then
becomes a multiplexer that merges both values where the written RTL would take
the ``else`` branch.

A four-state run takes under a second on the RTL and about 6 s on the
netlists, after a build of a few seconds.

On the routed netlists of run 023 the power cycle failed its latency checks: every
vector came 699 cycles after its tile and every ``stat_frame_done`` 299 cycles after
the last tile word, one cycle early, while the same netlists passed the sign-off
command's gate-level runs. The kit's flops have no clock-to-output delay, so in zero
delay the top's flops, about thirty clock buffers after the partition's, captured the
partition's new values in the same edge. The netlist runs therefore give every flop
output 100 ps, and from run 024 on the power cycle passes on the routed netlists
(run 036 last). The power-cycle run takes about 20 s on the RTL and 238 s on the
netlists (run 036), where Icarus evaluates the partition's 90,697 cells while the
search runs.

Kit models
----------

All kit models used here compile in Icarus 13 with ``FUNCTIONAL`` defined. The
standard-cell file gives 68 ``sorry: ifnone with an edge-sensitive path``
messages. They concern specify blocks, which Icarus ignores without
``-gspecify``, so the runs have no delays and no timing checks. Icarus drives
the cells' ``delayed_*`` nets of ``$setuphold`` from the undelayed pins. The
models treat unknown values as follows.

=================================  ==============================================================
model                              unknown values
=================================  ==============================================================
flops (``ihp_dff_r``)              A clock edge from x to 1 loads D as a rising edge would, which
                                   is optimistic. Other unknown clock edges keep the state only
                                   when D equals it. With RESET_B unknown, D low clocks in 0 and D
                                   high gives x, which is exact.
flops, notifier                    Any change of the notifier gives x, except while RESET_B is
                                   low, where the reset row wins and the flop stays 0.
clock-gate latch (``ihp_latch``)   An unknown enable keeps the state only when D equals it.
``mux2`` (``ihp_mux2``)            An unknown select with equal inputs gives the input, which is
                                   exact.
gates built of primitives          Each primitive is exact. Pessimism comes from reconvergence
                                   across cells, such as the carry chain of a comparator.
SRAM models                        An unknown MEN or WEN is taken as no access, a write to an
                                   unknown address is dropped, and a clock edge from 0 to x is
                                   taken as a rising edge, all of which are optimistic. A read at
                                   an unknown address gives x.
=================================  ==============================================================

Verilog's relational operators give x when any operand bit is unknown, and a
netlist comparator does the same through its carry chain. A cost that the
search masks must therefore be replaced as a whole, not only marked by a high
bit, or an unwritten SRAM word read for a masked position makes the comparison
unknown.

What the checks do not cover
----------------------------

Nets of ``u_core`` that depend only on its inputs from the always-on side are
not forced, because forcing an input port would force the driving net in the
top too. The supply is either fully up or fully off. A slow ramp, a partial
supply and retention are not modelled, and the load switch is the bench's ideal
model with 40 cycles to rise and 30 to fall. The runs have no delays, so reset
removal, clock-gate and clamp timing are left to static timing. ``test_mode``
and scan stay low, BIST does not run, and a power fault with ``vdd_me_good``
falling in ON is not played. The always-on check judges flop and latch outputs,
not combinational nets, and a flop without reset that is never loaded is only
counted. Only the ``power`` case is played, at one clock period.
