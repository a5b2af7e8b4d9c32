Pins placed after global placement, and long wires
==================================================

Global placement now runs twice. After the first run, which ignores the pins, the pins
are placed again within their regions next to the cells they serve, and a second,
timing-driven run places the cells with the pins in view. Its buffering stays virtual
(``-keep_resize_below_overflow 0``); kept, its buffers had no supply connection and
stopped the supply check. The resize stage also cuts wires longer than 800 um
(``max_wire_length``). Three runs followed, each with one more change.

==========================================  ==========  ==========  ==========
figure                                      run 010a    run 010b    run 010c
==========================================  ==========  ==========  ==========
worst setup slack (ns)                      -0.261      -0.448      -1.047
total negative slack (ns)                   -0.759      -0.448      -4.902
failing endpoints                           3           1           10
global placement (s)                        283         240         214
==========================================  ==========  ==========  ==========

Run 010a has the pins and the 800 um wires. Its two worst endpoints are the coarse read
addresses, which take the start pair from ``block_x`` through a remainder, a sum, a
ring wrap and the row product in the cycle of ``block_start``. The scheduler now forms
the addresses for a block start and for the running sequence apart and selects between
them last, so that the start pair no longer passes the row product. Yosys proved the
scheduler's outputs unchanged.

Run 010b has that change, and only ``busy`` fails:

::

    u_intake/u_tile_encoder/_7302_/Y (sg13g2_nor4_2)    0.086 pF   0.986 ns
    u_intake/_2_/Y (sg13g2_nand3_1)                     0.069 pF   0.896 ns
    -0.448   slack (VIOLATED)

The tile encoder's idle flag crosses the core to the ``busy`` output, and two gates that
the kit offers in no larger size each drive several hundred micrometers of wire.
``repair_timing`` neither resizes them nor buffers a net with one load. For run 010c the
skid queue's ``head_valid`` became a flop of its own, proven equal to the former decode
of the count as long as no push meets a full queue, and wires were cut at 500 um. The new placement then put the weak
gates on the half read addresses in the scheduler instead:

::

    u_search/u_scheduler/_2970_/Y (sg13g2_a221oi_1)   0.057 pF   1.011 ns
    u_search/u_scheduler/_3116_/Y (sg13g2_a221oi_1)   0.058 pF   0.996 ns
    u_search/u_scheduler/_3126_/Y (sg13g2_nand4_1)    0.089 pF   1.310 ns
    -1.047   slack (VIOLATED)

Cutting wires by length does not reach a weak gate that drives 300 um. Run 011 bounds
the slew instead.
