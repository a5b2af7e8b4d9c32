Integration notes
=================

Unadilla-ME is delivered as one hard block, ``unadilla_me``, that contains the
hardened partition ``me_core``. The chip sees only the top's pins and supply
straps. This note gives what the chip team needs beyond the interface
specification (Unadilla-ME interface). Its layout and timing figures come from
run 036, which built both levels from the present RTL and signed them off, and
each is given once, beside the name of its run.

Views
-----

``make handoff HANDOFF_RUN=<run>`` gathers the views of both levels from the routed
databases, their views and sign-off's extraction into ``build/handoff/``, checks each
and writes ``build/handoff/MANIFEST``: each file's size and SHA-256, the commit, whether
the tree held uncommitted changes, and the run. It builds nothing and stops on the first
view that is missing, empty or fails its check; a folder without the manifest is not a
hand-off. None of the views is committed. ``make handoff-negative`` runs each check on
a bad input made from the hand-off.

=====================  ==============================================  ==============================================
view                   file in ``build/handoff/``                      note and check
=====================  ==============================================  ==============================================
layout                 ``unadilla_me.gds``, ``me_core.gds``            the top's GDS as the flow streams it, checked
                                                                       to hold ``me_core`` once with the partition
                                                                       GDS's cells and shapes
abstract               ``<level>.lef``                                 checked: every pin of the layout, obstructions
                                                                       over the block on Metal1 to Metal5, supply
                                                                       pins on TopMetal1 alone, nothing on TopMetal2
timing                 ``<level>_slow.lib``, ``_typ.lib``,             each corner written in a session of its own,
                       ``_fast.lib``                                   without the board's driving cell; ``clk``'s
                                                                       clock tree path is the whole insertion to
                                                                       the level's registers, through the
                                                                       partition's tree at the top, and is checked
                                                                       to hold their mean arrival
netlist                ``<level>.v``, ``<level>.pg.v``                 from ``6_final.odb``, ``.pg.v`` with supply
                                                                       pins; the top with ``me_core`` as one
                                                                       instance; cells without signal pins (fill)
                                                                       left out
parasitics             ``<level>_slow.spef``, ``_typ.spef``,           sign-off's extraction,
                       ``_fast.spef``                                  ``build/signoff/<level>/parasitics/``,
                                                                       capacitance scaled 1.12 (slow) and 0.88 (fast)
constraints            ``<level>.<mode>.<corner>.sdc``                 modes ``func`` and ``shift``, plain SDC; read
                                                                       back by ``sta`` on the netlist, with no
                                                                       message and no ``check_setup`` finding
power intent           ``unadilla_me.upf``                             read by OpenROAD against the routed top:
                                                                       domains, supplies and isolation must resolve
placement and scan     ``<level>.def``                                 checked for its SCANCHAINS section
=====================  ==============================================  ==============================================

The project's SDC counts each port delay from the register whose clock arrival is
nearest the mean of its clock's registers, which a procedure of the sign-off tools finds
in the timer. The hand-off SDC is written from it by ``flow/handoff_sdc.tcl`` with that
arrival as figures, the ones that sign-off's timing of the run measured at each corner:
late (times the late derate) in ``-max`` delays and early in ``-min`` ones, as the
timer takes a register's arrival. It therefore comes in one file for each mode and
corner. ``make flat-timing FLAT_CONSTRAINTS=handoff`` times both levels on it.

Pins
----

The block is 3559.20 by 1787.94 um, with its origin at the south-west corner.
Every signal pin is a rectangle 0.20 um wide that reaches 0.72 um into the
block from its edge. The streams sit on the west and east edges beside the
always-on strip (y 1689.66 to 1780.38 um), and all other signal pins on the
north edge. No pin sits on the south edge. The positions below are pin centres
along the edge in um, y on the west and east edges and x on the north edge, as
the abstract of run 036 places them. The bits of a bus are not in order along
the edge, so a bus is given by the span of its bits, and the abstract gives
each bit's own position.

West edge:

=====================  ===  ======  ====  ====================  =================
port                   dir  layer   pins  y (um)                interface
=====================  ===  ======  ====  ====================  =================
``ref_valid``          in   Metal3  1     1726.20               reference stream
``ref_ready``          out  Metal3  1     1745.52               reference stream
``ref_sof``            in   Metal3  1     1725.36               reference stream
``ref_data[31:0]``     in   Metal3  32    1691.76 to 1749.72    reference stream
``tile_valid``         in   Metal3  1     1702.68               tile stream
``tile_ready``         out  Metal3  1     1738.80               tile stream
``tile_sof``           in   Metal3  1     1701.84               tile stream
``tile_data[31:0]``    in   Metal3  32    1693.44 to 1748.04    tile stream
=====================  ===  ======  ====  ====================  =================

East edge:

=====================  ===  ======  ====  ====================  =================
port                   dir  layer   pins  y (um)                interface
=====================  ===  ======  ====  ====================  =================
``mv_valid``           out  Metal3  1     1755.60               vector stream
``mv_ready``           in   Metal3  1     1747.20               vector stream
``mv_data[31:0]``      out  Metal3  32    1698.48 to 1754.76    vector stream
``stat_frame_done``    out  Metal3  1     1732.92               frame status
``stat_flash``         out  Metal3  1     1717.80               frame status
``stat_ref_hold``      out  Metal3  1     1699.32               frame status
``stat_active``        out  Metal3  1     1774.92               frame status
=====================  ===  ======  ====  ====================  =================

North edge:

=====================  ===  ======  ====  ====================  =================
port                   dir  layer   pins  x (um)                interface
=====================  ===  ======  ====  ====================  =================
``clk``                in   Metal4  1     2386.56               clocks and resets
``rst_n``              in   Metal4  1     2301.12               clocks and resets
``pclk``               in   Metal4  1     2305.92               clocks and resets
``presetn``            in   Metal4  1     2293.44               clocks and resets
``paddr[11:0]``        in   Metal4  12    1936.32 to 2087.04    APB
``psel``               in   Metal4  1     2240.64               APB
``penable``            in   Metal4  1     2258.88               APB
``pwrite``             in   Metal4  1     2210.88               APB
``pwdata[31:0]``       in   Metal4  32    2031.36 to 3538.56    APB
``prdata[31:0]``       out  Metal4  32    113.28 to 2284.80     APB
``pready``             out  Metal4  1     2251.20               APB
``pslverr``            out  Metal4  1     2233.92               APB
``irq``                out  Metal4  1     2127.36               APB
``vdd_me_req``         out  Metal4  1     1883.52               power handshake
``vdd_me_good``        in   Metal4  1     1713.60               power handshake
``test_mode``          in   Metal4  1     2191.68               test
``scan_en``            in   Metal4  1     2578.56               test
``scan_in[9:0]``       in   Metal4  10    1405.92 to 2232.96    test
``scan_out[9:0]``      out  Metal4  10    1501.44 to 2355.84    test
=====================  ===  ======  ====  ====================  =================

The supply pins are the TopMetal1 straps of Supplies. The abstract obstructs
Metal1 to Metal5 over the whole block.

Port timing
-----------

The constraints of mode ``func`` time ``clk`` at 8.333 ns and ``pclk`` at
20.0 ns, with 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% on-chip
variation. Every input is driven by ``sg13g2_buf_4`` (pin ``X``) and every
output loaded with 0.020 pF. Each synchronous port is budgeted against its
clock as it reaches the block's register nearest the mean arrival of that
clock (Clock insertion), so the block's insertion delay is no part of the
budget, and the chip's registers that launch to the block or capture from it
are to be clocked at that arrival. An input delay is the time that the chip
takes after that clock edge, and an output delay the time that it needs before
the next one. The minimum delay of every port is 0.0 ns, so an input may
change at the edge and an output carries no hold requirement for the chip.

========  ======  ========  ==============================================================
clock     delay   maximum   ports
========  ======  ========  ==============================================================
``clk``   input   3.3 ns    ``ref_valid``, ``ref_data``, ``ref_sof``, ``tile_valid``, ``tile_data``,
                            ``tile_sof``, ``mv_ready``
``clk``   output  3.8 ns    ``ref_ready``, ``tile_ready``, ``mv_valid``, ``mv_data``, ``stat_*``
``clk``   output  4.167 ns  ``vdd_me_req``, ``scan_out[8:0]``
``clk``   input   4.167 ns  ``scan_in[8:0]``
``pclk``  input   9.0 ns    ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
``pclk``  output  9.0 ns    ``prdata``, ``pready``, ``pslverr``
``pclk``  output  10.0 ns   ``irq``, ``scan_out[9]``
``pclk``  input   10.0 ns   ``scan_in[9]``
========  ======  ========  ==============================================================

The APB thus leaves the chip 9.0 ns of the 20 ns ``pclk`` period to bring the
request to the pins and 9.0 ns to take the response from them. The block
registers the APB inputs at the pins, so every transfer takes one wait state
(Unadilla-ME interface, Registers). Ports that the specification does not
budget get half the period.

``rst_n``, ``presetn`` and ``vdd_me_good`` are asynchronous. Each enters a
synchronizer on its sampling clock, and its path from the pin is bound to one
period of that clock, so that an assertion reaches every register within a
cycle. No hold check applies to them.

=================  ==========  ==================
port               sampled on  bound from the pin
=================  ==========  ==================
``rst_n``          ``clk``     8.333 ns
``vdd_me_good``    ``clk``     8.333 ns
``presetn``        ``pclk``    20.0 ns
=================  ==========  ==================

In mode ``shift`` both clocks run at 40 ns (25 MHz), every synchronous port
gets 12.0 ns (30% of the period) against the clock of its chain, with a
minimum of 0.0 ns, and the asynchronous inputs are bound to 40 ns. The driving
cell and load are those of mode ``func``.

The top's sign-off met every port path of run 036 in both modes and at every
corner. Its worst output paths had +1.235 ns of setup (``scan_out[2]``, slow
corner) and +0.145 ns of hold (``prdata[4]``, fast corner). Its worst input
paths had +1.715 ns of setup (``scan_in[5]``, slow corner) and +0.084 ns of
hold (``tile_data[22]``, fast corner). The same figures come from the hand-off
views and SDC of run 036 in ``sta``.

Clock insertion
---------------

The chip balances its clock tree to the arrival of the block's registers.
Flat timing of both levels (``make flat-timing``) measures it from the block's
clock pins. Each figure is the mean arrival, with the earliest and the latest
register in brackets, over the top's 463 registers on ``clk`` and 216 on
``pclk`` and the partition's 11,005 registers (run 036, on the hand-off SDC).

======  ========================  ========================  ========================
corner  ``clk``, top              ``clk``, ``me_core``      ``pclk``, top
======  ========================  ========================  ========================
slow    3.544 (3.338 to 3.635)    3.470 (3.244 to 4.238)    0.835 (0.806 to 0.895)
typ     2.261 (2.132 to 2.315)    2.253 (2.110 to 2.854)    0.532 (0.510 to 0.571)
fast    1.571 (1.480 to 1.609)    1.561 (1.462 to 2.052)    0.357 (0.341 to 0.380)
======  ========================  ========================  ========================

All figures are in ns. The port budgets of Port timing count from the top's
register nearest the mean arrival that the top's sign-off measures, which
times the partition through its views (run 036):

======  ========  =========
corner  ``clk``   ``pclk``
======  ========  =========
slow    3.538 ns  0.825 ns
typ     2.260 ns  0.526 ns
fast    1.572 ns  0.356 ns
======  ========  =========

At the slow corner every port register lies within 0.084 ns of that mean on
``clk`` and within 0.028 ns on ``pclk`` (run 036).

``me_core``'s clock tree gives its registers the mean arrivals below from its ``clk``
pin. The view's figure is measured in the session that writes each timing view from the
routed and extracted partition, is written into the clock pin's clock tree path arcs of
that view, and is written beside it as ``me_core_<corner>.mean``. Flat timing of both
levels (``make flat-timing``) measures it again behind the top's tree, where the clock
enters the partition between its earliest and latest pin arrival. All figures are from
run 036.

========  ==============  ======================  ==================================
corner    mean (view)     mean (flat timing)      spread of arrivals (flat timing)
========  ==============  ======================  ==================================
slow      2.429 ns        2.465 to 2.523 ns       0.994 ns
typ       1.582 ns        1.598 to 1.650 ns       0.744 ns
fast      1.109 ns        1.114 to 1.159 ns       0.591 ns
========  ==============  ======================  ==================================

In the view's skew report the latest arrival is at a read-data register of ``u_mv1``.
The spread includes the clock delays that the ECO gave to four registers of
``u_search/u_candidates``. The top's interface registers are balanced to the mean of
the slow view. In flat timing at the slow corner the top's registers that capture from
the partition are clocked 0.114 ns after the partition's registers that launch to them,
and the partition's registers that capture from the top 0.048 ns before the top's
registers that launch to them (mean arrivals).

The partition's SRAMs are clocked ahead of its registers by design, since their read
paths bind.

Supplies
--------

The block has three supply nets: VDD (always on), VDD_ME (switched by an
external load switch) and VSS, one net in metal across both levels. All three
are brought out as vertical TopMetal1 straps, 3.0 um wide at a pitch of
50.4 um, which are the block's supply pins. VDD_ME and VDD straps stand at the
same x positions, VDD_ME over ``me_core`` and VDD over the always-on strip. In
run 036's abstract they are:

=======  ======  =======================  ======================
net      straps  x of centres (um)        y extent (um)
=======  ======  =======================  ======================
VDD_ME   69      72.6 to 3499.8           7.56 to 1685.88
VDD      69      72.6 to 3499.8           1689.03 to 1787.94
VSS      70      47.4 to 3525.0           7.56 to 1787.94
=======  ======  =======================  ======================

The VSS strap at x 3525.0 belongs to the top alone and starts at y 0.00 um.

TopMetal2 is left to the chip, whose horizontal straps tap the block's
TopMetal1 straps where the nets match: six VDD_ME and six VSS straps over
``me_core`` and four VDD straps over the always-on strip along the north edge.
The crossings are the feed points of the block's IR-drop analysis, so the
chip's straps must be centred on the y positions below. The twelve straps over
``me_core`` stand at the centres of twelve equal bands of 139.86 um across its
height (the span of the VDD_ME straps), VDD_ME in the southmost band and then
alternating with VSS. The four VDD straps stand at the centres of four equal
bands of 22.68 um across the strip (y 1689.66 to 1780.38 um). Positions are
rounded to 5 nm. A strap crosses every TopMetal1 strap of its net.

=====  ======  =========  =========  ===============================
strap  net     y (um)     crossings  x of crossings (um)
=====  ======  =========  =========  ===============================
1      VDD_ME  77.49      69         72.6 + 50.4 k, k = 0 to 68
2      VSS     217.35     70         47.4 + 50.4 k, k = 0 to 69
3      VDD_ME  357.21     69         72.6 + 50.4 k, k = 0 to 68
4      VSS     497.07     70         47.4 + 50.4 k, k = 0 to 69
5      VDD_ME  636.93     69         72.6 + 50.4 k, k = 0 to 68
6      VSS     776.79     70         47.4 + 50.4 k, k = 0 to 69
7      VDD_ME  916.65     69         72.6 + 50.4 k, k = 0 to 68
8      VSS     1056.51    70         47.4 + 50.4 k, k = 0 to 69
9      VDD_ME  1196.37    69         72.6 + 50.4 k, k = 0 to 68
10     VSS     1336.23    70         47.4 + 50.4 k, k = 0 to 69
11     VDD_ME  1476.09    69         72.6 + 50.4 k, k = 0 to 68
12     VSS     1615.95    70         47.4 + 50.4 k, k = 0 to 69
13     VDD     1701.00    69         72.6 + 50.4 k, k = 0 to 68
14     VDD     1723.68    69         72.6 + 50.4 k, k = 0 to 68
15     VDD     1746.36    69         72.6 + 50.4 k, k = 0 to 68
16     VDD     1769.04    69         72.6 + 50.4 k, k = 0 to 68
=====  ======  =========  =========  ===============================

The top's analysis is thus fed at 414 crossings on VDD_ME, 420 on VSS and 276
on VDD, and the partition's own analysis at the same VDD_ME and VSS crossings
within its outline, 414 on each net (run 036). ``make power-sources`` derives
both sets from the routed DEFs. The analysis is static, at the power of the
bench's workload at the typical corner, with the crossings as ideal sources. The
power comes from the workload's steady state, full-rate traffic of textured frames
from the first block of its first frame to the first block of its last:

============  ======  ============  ==================  =========
level         net     power         worst drop          limit
============  ======  ============  ==================  =========
me_core       VDD_ME  133.3 mW      0.059% (0.710 mV)   1.2%
me_core       VSS     133.3 mW      0.072% (0.866 mV)   1.2%
unadilla_me   VDD_ME  133.3 mW      0.024% (0.287 mV)   0.4%
unadilla_me   VSS     140.4 mW      0.096% (1.16 mV)    0.4%
unadilla_me   VDD     7.02 mW       0.071% (0.854 mV)   0.4%
============  ======  ============  ==================  =========

These are the figures of run 036's sign-off. The top counts the partition with the
power of the partition's own run, drawn at its instance. Across the levels the drops
add to 0.083% on VDD_ME and 0.169% on VSS. The limits share 1.6% of the supply between
the levels, which is 2% at 1.25 times the workload's power (Unadilla-ME
specification, Budgets).

Power sequencing
----------------

VDD_ME is switched by the external load switch, which ``vdd_me_req`` drives and
which reports through ``vdd_me_good``. The sequencer in the always-on strip
runs the power states of the interface specification (Unadilla-ME interface,
Power states) under ``CONTROL.power_request``. ``vdd_me_req`` comes from a
``clk`` register. The block expects ``vdd_me_good`` to rise only after VDD_ME
is within its operating range and to fall before it leaves it.
``vdd_me_good`` is synchronized to ``clk`` inside the block, so it may change
at any time. No supply sequencing is needed between VDD and VDD_ME beyond this
handshake, and VDD must be up whenever ``rst_n`` is released. Software follows
the sequence in ``STATUS`` (power state in bits 1:0, ``vdd_me_good`` in bit 2,
power fault in bit 7) or through ``IRQ_STATUS`` bit 3, which is set when the
sequencer reaches ON or OFF and raises ``irq`` when ``IRQ_ENABLE`` bit 3 is set.

Power-up:

====  ==============================================================  ===========================
step  event                                                           ``STATUS``
====  ==============================================================  ===========================
1     software writes 1 to ``CONTROL.power_request``                  power state 0 (OFF)
2     the sequencer, having seen the synchronized ``vdd_me_good``     power state 1 (WAKE)
      low since it entered OFF, enters WAKE and raises
      ``vdd_me_req``
3     the load switch brings VDD_ME up and raises ``vdd_me_good``,     bit 2 set
      and once it is synchronized the partition clock starts with
      the partition in reset
4     16 ``clk`` cycles later the partition reset is released, the    power state 2 (ON),
      clamps open and the sequencer enters ON                         ``IRQ_STATUS`` bit 3
5     the core takes both streams from their next start of frame      bit 6 set
====  ==============================================================  ===========================

Power-down:

====  ==============================================================  ===========================
step  event                                                           ``STATUS``
====  ==============================================================  ===========================
1     software writes 0 to ``CONTROL.power_request``, and the          power state 3 (SLEEP)
      sequencer enters SLEEP
2     the next frame goes to the edge stage, while the core            bit 6 clear
      finishes its frame and sends the vectors and the strobe
      that it owes
3     once the core holds no frame, owes no vector and no strobe,     power state 0 (OFF),
      and runs no BIST, the partition clock stops and the clamps       ``IRQ_STATUS`` bit 3
      close, the partition reset follows, and the sequencer enters
      OFF and lowers ``vdd_me_req``
4     the load switch lowers ``vdd_me_good`` and removes VDD_ME       bit 2 clear
====  ==============================================================  ===========================

No vector is lost in a power-down, since the edge stage serves every frame that
the core does not take.

A quick off and on request, with ``power_request`` cleared and set again before
the sequencer reaches OFF, still takes the sequencer through SLEEP and OFF.
It wakes again only after it has seen the synchronized ``vdd_me_good`` low
(Unadilla-ME interface, Requests that meet), so the load switch must lower
``vdd_me_good`` after every fall of ``vdd_me_req``, even when ``power_request``
is already set again. Until it does, the sequencer waits in OFF.
``vdd_me_req`` then rises again within a few ``clk`` cycles of the fall of
``vdd_me_good``, while VDD_ME may still be discharging, and the load switch
must accept the request in that state.

If ``vdd_me_good`` falls in WAKE after it was seen high, in ON or in SLEEP, the
sequencer goes straight to OFF, lowers ``vdd_me_req`` and sets the power fault
bit, and the vectors that the core owed are lost. With ``power_request`` still
set, the sequencer wakes again as soon as it sees ``vdd_me_good`` low. The
power fault bit stays set until software clears ``power_request`` and the
sequencer is in OFF. A fault in SLEEP, where ``power_request`` is already 0,
leaves the bit clear, and only ``IRQ_STATUS`` bit 3 shows the OFF.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (50 MHz) are independent. Both resets are
asserted asynchronously and released through synchronizers inside the block,
so they need no timing relation to their clocks. ``clk`` must run while
``rst_n`` is asserted for the release to be seen. The block's clock tree
starts at the ``clk`` and ``pclk`` pins, and the partition's clock passes one
clock gate in the top.

Each reset may be asserted alone, and the block then acts as the interface
specification gives it (Unadilla-ME interface, Resets):

=============  ====================================================  ===============================================
reset          block                                                 seen at the pins
=============  ====================================================  ===============================================
``rst_n``      The ``clk`` domain is reset. The sequencer goes to    ``vdd_me_req`` falls, so the load switch
               OFF, the core is clamped and reset, and the words     removes VDD_ME. Ready, valid and status
               in flight and the vectors owed are dropped. The       outputs are low.
               APB registers keep their values, and after the
               release a set ``power_request`` wakes the core
               again once ``vdd_me_good`` has been seen low.
``presetn``    The APB registers take their reset values, so         ``pready`` is low until three ``pclk`` cycles
               ``power_request`` is 0 and the ``clk`` side takes     after the release. The streams go on, and
               the reset configuration. A running core finishes      ``vdd_me_req`` falls when the sequencer
               its frame and goes through SLEEP to OFF.              reaches OFF.
=============  ====================================================  ===============================================

After ``rst_n``, each stream's words are taken and dropped without vectors
until that stream's next start of frame. After ``presetn`` software writes the
configuration and ``power_request`` again.

Frame-buffer controller
-----------------------

The controller must follow the stream formats and rules of the interface
specification. In particular it must choose the reference of frame k+1 only
after frame k's ``stat_frame_done`` strobe (a frame that ``rst_n`` or a power
fault cuts has none, and is not waited for), and send the frame before the
flash when ``stat_ref_hold`` is set with it. Pixels outside the frame must
repeat the nearest edge pixel in the padded rows of reference columns and in
tiles. Vector latency is guaranteed only while ``mv_ready`` stays high.

After ``rst_n`` the controller starts both streams at the same frame. A frame
that had started on one stream only before the reset, whether the reset cut it
or the edge stage served it from its tiles, is not started on the other. The
frame that the reset cut gets no vector and no strobe.

After a power fault (Power sequencing), the rest of the core's frame is taken
and dropped without vectors, and it gets no ``stat_frame_done``. The controller
goes on with the next frame.

Test
----

``test_mode`` and ``scan_en`` are static in functional operation and must be
held low. In ``test_mode`` the partition clock gate is open, the clamps pass,
the registers' resets come straight from ``rst_n`` and ``presetn``, and
``vdd_me_req`` is held high. VDD_ME must therefore be supplied throughout a
scan test, and both resets must be held high while shifting. ``scan_en`` high
puts every flop on its scan input. Every flop is a scan flop, and each chain
stays within one clock and one power domain. The lengths are those of run 036,
11,684 flops in all.

======  ============================  ========  ===============  ======  ==========
chain   ports                         clock     level            supply  flops
======  ============================  ========  ===============  ======  ==========
0 to 7  ``scan_in[k]``,               ``clk``   ``me_core``      VDD_ME  1,375 (0 to 2),
        ``scan_out[k]``, k = 0 to 7                                      1,376 (3 to 7)
8       ``scan_in[8]``,               ``clk``   ``unadilla_me``  VDD     463
        ``scan_out[8]``
9       ``scan_in[9]``,               ``pclk``  ``unadilla_me``  VDD     216
        ``scan_out[9]``
======  ============================  ========  ===============  ======  ==========

The partition's chains run between its own scan pins, which the top joins to
bits 0 to 7 of its scan ports, with the outputs passing the clamps. Shift runs at
25 MHz (40 ns) on both clocks, with the port budgets of mode ``shift`` (Port
timing). The flop order of each chain is in the SCANCHAINS section of its
level's DEF (``build/flow/<level>/6_final.def``), where the partition's chains
are named ``chain_0_clk`` to ``chain_7_clk`` and the top's ``chain_8_clk`` and
``chain_9_pclk``. The shift test (``make scan-shift``) flushed a pattern
through every chain of run 036's routed netlists, with ``vdd_me_req`` high in
every ``test_mode`` cycle.

BIST
----

The SRAMs are tested by the block's own march test through their BIST ports.
It runs March C- through port A of all 13 SRAMs and then writes and reads port
B of the nine two-port SRAMs with a word that differs at every address.
Software starts and reads it through APB:

====  ==================================================================
step  access
====  ==================================================================
1     wait for power state 2 (ON) in ``STATUS`` and for the end of a frame,
      since a start is taken only in ON with no frame in progress: every
      frame started on either stream has had all its words taken, by the
      core or the edge stage, and the core owes no vector and no strobe
2     write 1 to ``IRQ_ENABLE`` bit 2 if the end is to raise ``irq``
3     write 0x3 to ``CONTROL``, which sets ``bist_start`` and keeps
      ``power_request`` at 1 (0x2 would clear it and put the core to sleep)
4     poll ``STATUS`` until bit 3 (busy) is clear and bit 4 (done) set, or
      wait for ``IRQ_STATUS`` bit 2
5     read ``STATUS`` bit 5 (pass) and ``BIST_FAIL``
====  ==================================================================

A run that passes leaves ``STATUS`` bit 5 set and ``BIST_FAIL`` at 0. A run
that fails leaves bit 4 set with bit 5 clear, and ``BIST_FAIL`` holds a 1 for
each failing SRAM, in the order of the interface specification (Unadilla-ME
interface, Registers). A start that is ignored sets neither busy nor done.
While BIST runs the core takes no stream word, so both streams stall. BIST
overwrites every SRAM, so the next frame starts without a temporal candidate.
The partition reset clears the BIST bits, so they read 0 after a power cycle.

Neither the interface specification nor the bench gives the run time as an
exact count. In the bench's ``bist`` run ``STATUS`` showed BIST busy for 7,162
``clk`` cycles (run 036), about 60 us at 120 MHz, measured between ``STATUS``
reads through the status crossing.

Open and estimated figures
--------------------------

These figures rest on models or assumptions, or are open:

===================  ==============================================================================
item                 state and reason
===================  ==============================================================================
antenna              The kit's antenna deck gives a net the credit of a diode joined only through a
                     higher metal. A stricter count of the deck, which gives no such credit, reads
                     201.8 on run 036's top GDS, against 220, with a diode placed beside every SRAM
                     input that hides a ratio over 20 inside the macro. The sign-off's own antenna
                     check passes on both levels.
top's timing         The top's sign-off times ``me_core`` through its Liberty views. Flat timing of
                     both levels with their extracted parasitics met every mode and corner, with
                     +0.084 ns of setup and +0.080 ns of hold (run 036, hand-off SDC), but it is the
                     project's own check and not part of the sign-off.
power                The power of Supplies is given at the typical corner only, from the activity of
                     the bench's workload run over its steady state, without cell delays, so glitch
                     power is left out.
IR drop              The analysis is static, at the typical corner's power, with each crossing an
                     ideal source. The chip's TopMetal2 straps, their vias, the package and dynamic
                     drop are outside it. The top's analysis draws the partition's power at its
                     instance as a whole, and the partition's own analysis spreads it over its cells.
load switch          No rise or fall time is required of the load switch. The bench and the
                     power-cycle simulation model it with 40 ``clk`` cycles to rise and 30 to fall,
                     and a slow ramp or a partial supply is not modelled (Four-state and power
                     checks, What the checks do not cover).
power fault          No simulation plays a power fault. The coverage of run 036 leaves the
                     sequencer's lines that set the power fault bit uncovered.
scan capture         Only shift is constrained and simulated. No mode times capture (``test_mode``
                     high, ``scan_en`` low), and no test patterns or fault coverage exist.
BIST                 The run time is only the bench's observation above. A failing SRAM is played
                     only on the routed netlists, with one bit of ``u_ref_full1`` held at 0
                     (``make bench-bist-netlist-negative``).
===================  ==============================================================================
