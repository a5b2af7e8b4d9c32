Integration notes
=================

Unadilla-ME is delivered as one hard block, ``unadilla_me``, that contains the
hardened partition ``me_core``. The chip sees only the top's pins and supply
straps. This note gives what the chip team needs beyond the interface
specification (``doc/interface.rst``).

Views
-----

``make`` builds every view from the repository and the installed tools. None of
them is committed.

=====================  ==============================================  ==========================================
view                   file                                            note
=====================  ==============================================  ==========================================
layout                 ``build/flow/unadilla_me/6_final.gds``          ``me_core`` merged in
abstract               ``build/flow/unadilla_me/unadilla_me.lef``      pins, obstructions on Metal1 to Metal5,
                                                                       supply straps on TopMetal1
timing                 ``build/flow/unadilla_me/unadilla_me_*.lib``    slow, typ and fast, each written alone
netlist                ``build/flow/unadilla_me/6_final.v``,           the top with ``me_core`` as an instance,
                       ``build/flow/me_core/6_final.v``                and the partition
parasitics             ``build/flow/<level>/6_final.spef``             the platform's extraction rules
constraints            ``constraints/unadilla_me.func.sdc``,           modes ``func`` and ``shift``
                       ``constraints/unadilla_me.shift.sdc``
power intent           ``constraints/unadilla_me.upf``                 domains, supplies, isolation
=====================  ==============================================  ==========================================

``make flow`` writes all of them (``make unadilla_me-abstract`` the abstract and
timing views alone). The sign-off command extracts each level again for its slow,
typical and fast corners and keeps those parasitics under
``build/signoff/<level>/parasitics/``.

Clock insertion
---------------

``me_core``'s clock tree gives its registers the mean arrivals below from its ``clk``
pin. The view's figure is measured in the session that writes each timing view from the
routed and extracted partition, is written into the clock pin's clock tree path arcs of
that view, and is written beside it as ``me_core_<corner>.mean``. Flat timing of both
levels (``make flat-timing``) measures it again behind the top's tree, where the clock
enters the partition between its earliest and latest pin arrival. All figures are from
run 032.

========  ==============  ======================  ==================================
corner    mean (view)     mean (flat timing)      spread of arrivals (flat timing)
========  ==============  ======================  ==================================
slow      2.386 ns        2.430 to 2.494 ns       0.674 ns
typ       1.551 ns        1.574 to 1.631 ns       0.485 ns
fast      1.087 ns        1.096 to 1.146 ns       0.381 ns
========  ==============  ======================  ==================================

In the view's skew report the latest arrival is at a register of
``u_intake/u_ref_encoder``. The top's
interface registers are balanced to the mean of the slow view. In flat timing at the
slow corner the top's registers arrive at a mean of 3.488 ns from the ``clk`` port and
the partition's at 3.414 ns, and the top's registers that capture from the partition
are clocked 0.040 ns after the partition's registers that launch to them.

The partition's SRAMs are clocked ahead of its registers by design, since their read
paths bind.

Supplies
--------

The block has three supply nets: VDD (always on), VDD_ME (switched by an
external load switch) and VSS, one net in metal across both levels. All three
are brought out as vertical TopMetal1 straps. TopMetal2 is left to the chip,
whose horizontal straps tap the block's TopMetal1 straps where the nets match:
six VDD_ME and six VSS straps over ``me_core`` and four VDD straps over the
always-on strip along the north edge. These crossings are the feed points for
the block's IR-drop analysis, so the chip's straps must land on them.

The load switch is driven by ``vdd_me_req`` and reports through
``vdd_me_good``. The block expects ``vdd_me_good`` to rise only after VDD_ME is
within its operating range and to fall before it leaves it. ``vdd_me_good`` is
synchronized inside the block, so it may change at any time. No supply
sequencing is needed between VDD and VDD_ME beyond this handshake, and VDD must
be up whenever ``rst_n`` is released.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (50 MHz) are independent. Both resets are
asserted asynchronously and released through synchronizers inside the block,
so they need no timing relation to their clocks. ``clk`` must run while
``rst_n`` is asserted for the release to be seen. The block's clock tree
starts at the ``clk`` and ``pclk`` pins, and the partition's clock passes one
clock gate in the top.

Test
----

``test_mode`` and ``scan_en`` are static in functional operation and must be
held low. In ``test_mode`` the partition clock gate is open, the clamps pass,
resets come straight from the reset pins and ``vdd_me_req`` is held high, so
VDD_ME must be supplied throughout a scan test. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the partition's chains on ``clk``, ``scan_in[8]`` and
``scan_out[8]`` the top's chain on ``clk``, and ``scan_in[9]`` and
``scan_out[9]`` the top's chain on ``pclk``. Shift runs at 25 MHz on both
clocks. The chain order is written to the DEF scan-chain section of each
level.

The SRAMs are tested by the block's own march test through their BIST ports,
started and read through APB (``CONTROL.bist_start``, ``STATUS``,
``BIST_FAIL``).

Frame-buffer controller
-----------------------

The controller must follow the stream formats and rules of the interface
specification. In particular it must choose the reference of frame k+1 only
after frame k's ``stat_frame_done`` strobe, and send the frame before the
flash when ``stat_ref_hold`` is set with it. Pixels outside the frame must
repeat the nearest edge pixel in the padded rows of reference columns and in
tiles. Vector latency is guaranteed only while ``mv_ready`` stays high.
