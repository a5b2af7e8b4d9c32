Sign-off's timing views in the flow, ECO in rounds
==================================================

Run 026's partition missed setup at sign-off by 0.444 ns at the slow corner, where the
flow's own timing of the same wires read -0.304 ns; its ECO had repaired on that timing
and then routed every net again. This run finds where the two timings part, gives the
flow sign-off's views, makes the ECO repair and route in rounds until its extraction
meets the limits, and builds both levels again from the scan stage.

Where the flow's timing parted from sign-off's
----------------------------------------------

Sign-off's timing session for the slow corner (``build/signoff/me_core/timing/func/
slow_1p08V_125C/sta.tcl``) reads the standard cells from the platform's Liberty
(``platforms/ihp-sg13g2/lib``, revision 0.1.3); the flow read the kit's library folder
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4, 7,066 lines of difference at the slow
corner). And sign-off scales one extraction for each corner by the C_UNIT line of its
SPEF::

    fast_1p32V_m40C.spef *C_UNIT 0.88 PF *R_UNIT 1 OHM
    slow_1p08V_125C.spef *C_UNIT 1.12 PF *R_UNIT 1 OHM
    typ_1p20V_25C.spef   *C_UNIT 1 PF    *R_UNIT 1 OHM

Apart from that line, the header and the names of the clock nets below the clock gates
(sign-off's export writes them without the escaped slashes of the flow's database), the
flow's extraction of run 026's routed partition and sign-off's are the same file. On run 026's database, in
OpenROAD, the worst setup slack at the slow corner read:

    =============================================  ===========  ==========
    views and parasitics                           WNS (ns)     TNS (ns)
    =============================================  ===========  ==========
    kit's Liberty, sign-off's SPEF                 -0.622       -19.328
    platform's Liberty, sign-off's SPEF            -0.444       -4.915
    platform's Liberty, flow's extraction x 1.0    -0.063       -0.169
    platform's Liberty, flow's extraction x 1.12   -0.444       -4.916
    =============================================  ===========  ==========

The last line is sign-off's figure (-0.444 ns, 26 endpoints, -4.915 ns). The worst path
is the same, through ``u_search/u_window/_26653_`` (sg13g2_a21oi_2, 0.205 pF). Run 026's
record read the capacitance scaling of 1.12 as too pessimistic (-0.622 ns); that trial
ran on the kit's Liberty, whose revision reads 0.18 ns slower here, so its conclusion was
wrong: the scaling is sign-off's, and the Liberty revision made the difference.

Sign-off's SPEF, read into the flow's database, loses those clock nets (STA-1650, 1,001
warnings) and reads -0.669 ns; the flow's own extraction reads without a warning.

Changes
-------

* ``flow/load_late.tcl``: from the clock tree on, the flow reads the platform's
  standard-cell Liberty, as sign-off does, and ``read_corner_extraction`` reads an
  extraction with its capacitance scaled by the corner's factor (slow 1.12, fast 0.88,
  typical 1), by the SPEF's C_UNIT, as sign-off's corners do. The partition's views
  (``flow/abstract.tcl``) are written on the scaled extraction of their corner.
* ``scripts/flat_timing.tcl`` reads the platform's Liberty too. Its parasitics are
  sign-off's own files, which carry the scaling already.
* ``flow/eco.sh`` and ``flow/eco.tcl``: the ECO works in rounds. Each round's database
  is extracted in a session of its own and timed as above; while it misses setup, hold
  or an electrical limit, a new session starts an incremental global route, reads the
  extraction over that route's estimate, repairs, legalizes only new and resized cells,
  destroys the wires of the nets whose pins changed or moved, ends the incremental route
  and routes those nets, with up to three antenna rounds. A net whose loads the repair
  does not split is split into groups of eight behind buffers.
* ``flow/me_core.tcl``: ``scan_port_buffer sg13g2_buf_1``, so that each scan_out port is
  driven through a buffer (sign-off's port buffer check, run 026).
* ``flow/unadilla_me_cts.tcl``: an ``sg13g2_buf_16`` after each partition clock gate
  drives the partition's clock pin, before the top's registers are balanced to it.

ECO trials on run 026's database
--------------------------------

Trials of one round at a time, outside make, on run 026's ECO database (four threads):

* Repairs on the extraction alone: the nets that the repairs made had no parasitics and
  were timed with pin loads (EST-0027). repair_design split the 9 loads of
  ``u_search/u_window/wire43514`` with an ``sg13g2_buf_1`` whose net routed to 0.107 pF;
  the repairs read +0.037 ns and the round's extraction -0.525 ns (before: -0.444).
* A placement estimate under the extraction timed the new nets on their estimates
  (0.082 pF for that net), but ``global_route -start_incremental`` then stopped with
  ``EST-0104 inconsistent parasitics state``.
* The incremental global route's estimate under the extraction (0.091 pF for the net)
  ran: the repairs read -0.120 ns, and the round's extraction -0.151 ns, with one
  electrical miss (``u_tile0.u_macro/B_DOUT[5]``) and 38 to 80 cells changed. In the
  second round repair_design stopped with::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_bist/fanout50022/X' and net 'u_bist/net50015' at grid (3042000, 248400): found route to 1 pins, expected 2

  A full global route ahead of the incremental one did not take it away. The round now
  goes on after such a stop, with the capacitance fix and the timing repairs: the second
  round then read -0.117 ns after its extraction.

In the first ECO of this run's routed partition, repair_timing stopped on its first move
with::

    [ERROR GRT-0013] Net u_search/u_vector_field/net60700 is not present in FastRouteCore structures when trying to merge with net u_search/u_vector_field/net48374

while taking out a buffer that repair_design had just inserted; the setup repair now runs
without buffer removal. The next ECO went -0.504, -0.094, -0.063 and -0.048 ns over
three rounds (the third changed no cell), and was stopped: its repairs had swapped pins
on 51 cells, and the count of changed cells, by place and master, had missed them, so
their nets kept wires to the pins that they had left. A cell now counts as changed when
the net on any of its pins changed, and the nets on its pins before and after are routed
again; a round that changes no cell ends the rounds.

The partition
-------------

The build ran from the scan stage (commit 05376a9); synthesis, floorplan, grid and
placement are run 026's. The scan stage now buffers all eight ``scan_out`` ports::

    scan output buffers: 8

On sign-off's Liberty the tree stage ended at -0.047 ns setup and +0.080 ns hold (run
026: -0.031, +0.064). The global route overflowed on 8 edges (run 026: 16) and its
repairs reached +0.175 ns and +0.100 ns. The detailed routing stage's own global route
overflowed on 48 edges and read -0.120 ns on its estimate; the router ended with no
violation, the first antenna round put 238 diodes on 165 nets and the second 6 on 4,
and no antenna violation was left (2,105 s).

The ECO's rounds (``6_eco.rounds``)::

    round 0: missed 3 -0.504 -0.013
    round 1: eco: 1 capacitance buffers
    round 1: eco: 2 fanout buffers
    round 1: eco: 1066 cells new, changed or moved, 3247 nets to route again
    round 1: missed 6 -0.044 0.082
    round 2: eco: repair_design stopped: RSZ-0074
    round 2: eco: 29 cells new, changed or moved, 73 nets to route again
    round 2: missed 6 -0.047 0.082
    round 3: eco: repair_design stopped: RSZ-0074
    round 3: eco: 2 cells new, changed or moved, 9 nets to route again
    round 3: missed 6 -0.044 0.082

(each status line: electrical misses, setup and hold slack in ns). Every round's
detailed route ended with no violation and no antenna violation (round 1 added 3
diodes); the stage took 2,580 s. The six electrical misses of rounds 1 to 3 are slew
pins on one net, which the second and third rounds' repair_design did not reach before
its RSZ-0074 stop. Design area 3,220,496 um2 (run 026: 3,242,087).

The partition's views: mean clock arrival at the registers 2.386 ns at the slow corner,
1.551 ns typical and 1.087 ns fast (run 026: 2.343, 1.559 and 1.120, on the kit's
Liberty and unscaled parasitics).

Sign-off of the partition (alone, eight cores)::

    FAIL  antenna      1 of 2 items passed, 106 s
            fail pending/nets: nothing fails under the pending row me_core:antenna:nets: remove the row
    OPEN  electrical   15 of 19 items passed, 200 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst u_search/u_scheduler/_3884_/B 2.621 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tile0.u_macro/B_DOUT[4] 64.6 fF (at most 64)
    OPEN  slack        41 of 42 items passed, 223 s
            fail setup/func/slow_1p08V_125C: -0.043902 ns (at least 0), u_bist/_3654_/Q to u_bist/_3661_/D; 1 of 23520 endpoints miss, by 0.0439 ns in all
    FAIL  clocks       8 of 10 items passed, 339 s
            fail slew/func/typ_1p20V_25C: 153.08 ps (at most 150), u_search/u_vector_field/_1894_/CLK; 1 of 10536 pins over
    PASS  lvs          12 of 12 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 3984 s
    SIGNOFF FAIL me_core (not signed off): 24 passed; failed: antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

Design, bench, structure, placement, crossings, equivalence, grid, coverage, parasitics,
corners, exceptions, constraints, SDC, macros, gate-level runs (24 of 24), power,
routing, mutants, IR drop and RTL pass as well; the shift mode repeats the functional
mode's electrical and clock-slew items. The antenna check fails only on the pending row
of run 026, which no longer fails (the row is removed), and clocks on the new slew pin
(now a pending row).

The flow's extraction and sign-off agree on setup: -0.044 ns in the ECO's last round,
-0.0439 ns at sign-off. The one failing endpoint is a BIST path
(``u_bist/_3654_`` to ``u_bist/_3661_``) that crosses the partition on buffered wires
of up to 0.40 pF; the two paths that repair_timing left at -0.065 and -0.120 ns in the
trials (``u_search/u_vector_field`` to ``u_search/u_candidates``) now pass. The slew
misses are the net of ``u_search/u_scheduler/_3818_`` (2.621 ns against 2.507), and
``u_tile0.u_macro/B_DOUT[4]`` drives 64.6 fF (limit 64); the ECO's capacitance buffer
took ``B_DOUT[5]`` (80.1 fF in run 026) off the list. ``wire47230``'s fanout and the
scan_out port buffers pass. The clock slew miss is one pin at the typical corner
(153.08 ps against 150), which no earlier run showed.

The top
-------

The top was built again from its clock tree stage on the partition's new views
(floorplan to placement unchanged). The hook put one root buffer after the partition's
clock gate, and the balance then took 41 delay buffers off the top's trunk::

    balance: 1 root buffers after the partitions' clock gates
    balance: u_core/clk at 1.092 ns, its registers' mean 2.386 ns later
    balance: top registers' mean 3.472 ns, target 3.478 ns, 73 delay buffers on their trunk
    balance: 41 delay buffers removed

The tree stage ended at +0.707 ns setup and +0.102 ns hold; the global route had no
overflow, and the detailed route no violation and no antenna violation. The ECO stage
extracted it (+0.346 ns, +0.046 ns, no electrical miss) and, as the top takes no ECO
repairs, passed the routed database on.

Sign-off of the top, run alone after the partition's, on eight cores::

    PASS  slack        39 of 39 items passed, 31 s
    PASS  electrical   19 of 19 items passed, 31 s
    PASS  clocks       16 of 16 items passed, 35 s
    FAIL  lvs          10 of 11 items passed, 403 s
            fail pending/inside/me_core: nothing fails under the pending row unadilla_me:lvs:inside/me_core: remove the row
    PASS  ir           3 of 3 items passed, 413 s
    PASS  drc          3 of 3 items passed, 581 s
    PASS  mutants      2 of 2 items passed, 663 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL unadilla_me (not signed off): 28 passed; failed: lvs; open: levels; not applicable: frozen, rebuilt, faults, record

Setup +0.373 ns, hold +0.046 ns. The top's DRC, unjudged in run 026, passes, and its LVS
now finds the partition clean inside it: the row that waited for that is removed. The
whole run took 24 minutes (run 026's, side by side with the partition's, ran out of
memory).

Both levels
-----------

Utilization over both routed levels is 52.5% (top cells 76,254 um2, partition cells
1,536,153 um2, SRAMs 1,684,343 um2; run 026: 52.9%). The shift simulation flushes all
ten chains of both routed netlists, the four-state and power-cycle simulations pass on
them, and each negative case fails as it must (``make scan-shift scan-shift-negative``,
``make four-state four-state-negative power-cycle SIM_DESIGN=netlist``).

Flat timing of both routed levels (``make flat-timing``, now on the platform's
Liberty)::

    mode   corner           setup_wns  setup_tns  setup_violations  hold_wns  verdict
    func   slow_1p08V_125C  -0.044     -0.044     1                 0.228     FAIL
    func   typ_1p20V_25C    1.823      0.000      0                 0.125     PASS
    func   fast_1p32V_m40C  2.646      0.000      0                 0.046     PASS
    shift  slow_1p08V_125C  25.272     0.000      0                 0.228     PASS

The one miss is the partition's BIST endpoint (``u_core/u_bist/_3654_`` to ``_3661_``),
as in the partition's own sign-off (run 026: -0.629 ns on 143 endpoints, on the kit's
Liberty). The top's registers arrive 0.062 ns after the partition's mean at the slow
corner (3.492 against 3.430 ns; run 026: 0.31 ns before), and the partition clock gate's
output slew is 0.138 ns, the root buffer's 0.099 ns (run 026: 1.587 ns)::

     1    0.019    0.138    0.247    0.815 ^ u_clock_gate.u_cell/GCLK (sg13g2_slgcp_1)
     3    0.225    0.099    0.189    1.003 ^ clkbuf_gated_u_core1443/X (sg13g2_buf_16)

CI passed on commit 05376a9 in a clean clone with an empty HOME (28 minutes, beside the
partition's sign-off run).

Left open, each in ``signoff/pending``: the partition's setup miss of 0.044 ns on the
BIST path, the 6 slew pins of ``u_search/u_scheduler/_3818_``'s net and ``B_DOUT[4]``'s
0.6 fF, which the ECO's repair_design did not reach after its RSZ-0074 stop, and one
clock pin 3 ps over the clock slew limit at the typical corner. Next: a last ECO round
that buffers the remaining slew drivers as it buffers capacitance misses, and a
repair_design that steps past a net whose global route does not reach its pins.

The earlier stages still judge on the platform's per-layer estimates, unscaled: a
placement estimate of run 026's routed partition read +0.052 ns where its scaled
extraction reads -0.444 ns.
