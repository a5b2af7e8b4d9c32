Unadilla-ME interface
=====================

Unadilla-ME takes reference columns and current tiles from the frame-buffer
controller on the west edge and sends one motion vector a block, with frame
status, on the east edge. Software sets it up through APB on the north edge,
where the clocks, resets, power handshake and scan ports also sit. This
document gives what is seen at the ports and registers. The function behind
them is in the specification (``doc/specification.rst``).

Ports
-----

=====================  =====  =====  ======  ===========================================================
port                   dir    width  clock   function
=====================  =====  =====  ======  ===========================================================
``clk``                in     1              core clock, 120 MHz
``rst_n``              in     1              ``clk``-domain reset, asynchronous assertion, low active
``pclk``               in     1              APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in     1              ``pclk``-domain reset, asynchronous assertion, low active
``ref_valid``          in     1      clk     reference word valid
``ref_ready``          out    1      clk     reference word ready
``ref_data``           in     32     clk     four luma of one column, top row in bits 7:0
``ref_sof``            in     1      clk     first word of a frame's reference
``tile_valid``         in     1      clk     tile word valid
``tile_ready``         out    1      clk     tile word ready
``tile_data``          in     32     clk     four luma of one tile row, left pixel in bits 7:0
``tile_sof``           in     1      clk     first word of a frame's first tile
``mv_valid``           out    1      clk     vector valid
``mv_ready``           in     1      clk     vector ready
``mv_data``            out    32     clk     vector word
``stat_frame_done``    out    1      clk     one-cycle strobe after each frame
``stat_flash``         out    1      clk     the frame was a flash, valid with the strobe
``stat_ref_hold``      out    1      clk     send the pre-flash frame as the next reference, valid with the strobe
``stat_active``        out    1      clk     vectors come from the search (the core owns the tile stream);
                                             changes in the third cycle after a ``tile_sof`` transfer at
                                             the pins and falls when the partition stops. ``STATUS``
                                             bit 6 follows it through the status crossing
``paddr``              in     12     pclk    APB address
``psel``               in     1      pclk    APB select
``penable``            in     1      pclk    APB enable
``pwrite``             in     1      pclk    APB write
``pwdata``             in     32     pclk    APB write data
``prdata``             out    32     pclk    APB read data
``pready``             out    1      pclk    APB ready
``pslverr``            out    1      pclk    APB error
``irq``                out    1      pclk    interrupt, high active
``vdd_me_req``         out    1      clk     request for VDD_ME to the external load switch
``vdd_me_good``        in     1      async   VDD_ME is up, from the load switch
``test_mode``          in     1      static  test mode
``scan_en``            in     1      static  scan shift enable
``scan_in``            in     10             scan inputs, chains 0 to 7 in ``me_core`` on ``clk``, 8 on ``clk``, 9 on ``pclk``
``scan_out``           out    10             scan outputs
=====================  =====  =====  ======  ===========================================================

Streams enter on the west edge and vectors and status leave on the east edge.
Every functional port is registered in the always-on strip: each input goes
straight to a flop and each output comes straight from one. ``mv_ready`` also
drives the load enable of the vector output register, because a word must
stay on ``mv_data`` until the cycle in which it is taken. Clocks, resets,
``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` are not registered,
and ``vdd_me_good`` enters through a synchronizer.

Streams
-------

Both input streams and the vector stream are valid/ready: a word is transferred
in a cycle with both high. ``valid`` must not fall, nor its word change, until
the word is transferred. The ready outputs come from flops and may fall with a
word pending.

A frame's reference is ``14 * 16 * W * H`` words: for each block row, columns 0
to ``16*W - 1``, each 14 words from frame row ``16*by - 20`` down. A frame's
tiles are ``144 * W * H`` words: for each block in raster order, 24 rows of
6 words from frame row ``16*by - 4`` and column ``16*bx - 4``. Pixels outside
the frame repeat the nearest edge pixel.

Vector word
~~~~~~~~~~~

==========  =================================================================
bits        field
==========  =================================================================
7:0         ``dx`` in full pixels, two's complement, -24 to 24
15:8        ``dy`` in full pixels, two's complement, -16 to 16
28:16       cost of the final vector, 0 to 4096
29          no-motion: the vector was sent while the core was off
30          frame end: the last block of the frame
31          flash: set on the frame-end word of a frame flagged as a flash
==========  =================================================================

Vectors from the edge stage are all zero apart from bit 29 and bit 30.

Flow control and timing
~~~~~~~~~~~~~~~~~~~~~~~

The latency figures count between transfer cycles at the pins.

=============================  =========================================================
rule                           value
=============================  =========================================================
vector after its tile          exactly 700 cycles after the tile's last word
``stat_frame_done``            exactly 300 cycles after the frame's last tile word
spacing of tile last words     at least 240 cycles
vectors owed                   at most three
reference of frame k+1         not taken before frame k's ``stat_frame_done``
``mv_ready`` low               both input streams stall: no input word is taken in the second
                               cycle after a cycle with ``mv_ready`` low. Latency is not
                               guaranteed; only vectors wait, and ``stat_frame_done`` keeps its
                               300 cycles
=============================  =========================================================

The last word of a tile is taken only when the reference columns that the
block's search needs have been taken (columns up to ``16*bx + 43`` of its row,
or the whole row), at least 240 cycles after the last word of the previous
tile, with fewer than three vectors owed and ``mv_ready`` high. The same rules
apply whether the core or the edge stage owns the streams. A controller that
sends both streams at full rate sees one block every 240 cycles throughout a
frame, row starts included. The first block of the next frame follows 925
cycles after the last (771 in frames two blocks wide), because its reference
waits for ``stat_frame_done``.

Registers
---------

Registers sit in the ``pclk`` domain at 32-bit aligned addresses. The APB
inputs are registered at the pins, so every transfer takes one wait state.
``pready`` is low in the first cycle of the access phase and high in the
second, when ``prdata`` and ``pslverr`` are valid. ``pready`` is also low
while ``presetn`` is asserted and for the first three ``pclk`` cycles after
its release, while the release passes the reset synchronizer. A transfer in
that time gets more wait states and is then served.
``pslverr`` is raised in the last cycle of a transfer to an address outside
the map, a write to a read-only register, or a frame size out of range (the
register then keeps its value). It is low at all other times. Bits outside the
listed fields read 0 and are ignored on writes. A ``FRAME_SIZE`` write is
judged on its two fields alone.

=======  ===============  ======  ==========================================================
offset   register         access  fields (reset value)
=======  ===============  ======  ==========================================================
0x000    ``ID``           RO      0x554D4501
0x004    ``CONTROL``      RW      bit 0 ``power_request`` (0), bit 1 ``bist_start`` (reads 0)
0x008    ``FRAME_SIZE``   RW      bits 6:0 ``blocks_wide`` (120), bits 14:8 ``blocks_high`` (68)
0x00C    ``THRESHOLD``    RW      bits 7:0 LTP threshold ``T`` (4)
0x010    ``FLASH``        RW      bits 7:0 ``flash_cost`` (16), bits 15:8 ``flash_luma`` (4)
0x014    ``STATUS``       RO      bits 1:0 power state, bit 2 ``vdd_me_good``, bit 3 BIST busy,
                                  bit 4 BIST done, bit 5 BIST pass, bit 6 core owns the tile
                                  stream, bit 7 power fault
0x018    ``BIST_FAIL``    RO      bits 12:0 one flag a macro (below)
0x01C    ``IRQ_STATUS``   W1C     bit 0 frame done, bit 1 flash, bit 2 BIST done,
                                  bit 3 power state reached ON or OFF
0x020    ``IRQ_ENABLE``   RW      the same bits (0)
0x024    ``FRAME_COUNT``  RO      bits 15:0 frames done since reset
=======  ===============  ======  ==========================================================

Power states are 0 OFF, 1 WAKE, 2 ON and 3 SLEEP. ``BIST_FAIL`` bits 0 to 12
are ``u_ref_full0..3``, ``u_ref_half0..1``, ``u_ref_quarter``, ``u_tile0..1``
and ``u_mv0..3``. ``irq`` is the OR of the ``IRQ_STATUS`` bits that are
enabled.

``FRAME_SIZE``, ``THRESHOLD`` and ``FLASH`` reach the ``clk`` domain as one
copy. Every write reaches the ``clk`` domain within four ``clk`` cycles after
the end of its transfer. The core takes its own snapshot of that copy at the
frame's first start of frame on either stream, for both streams. A change
written in the middle of a frame therefore takes effect at the next frame. Frame size must be written
before a frame starts and left unchanged until its ``stat_frame_done``.

A ``bist_start`` write is taken in the ON state with no frame in progress:
every frame started on either stream has had all its words taken, by the core
or the edge stage, and the core owes no vector and no strobe. It is ignored
otherwise. While BIST runs, the core takes no stream word. BIST overwrites
every macro, so the next frame starts without a temporal candidate. A
power-down waits in SLEEP until BIST has ended. The end sets ``IRQ_STATUS``
bit 2, and the partition reset that follows clears done, pass and
``BIST_FAIL``. A power fault or ``rst_n`` cuts BIST, which then sets neither
done, pass nor ``IRQ_STATUS`` bit 2.

Requests that meet
~~~~~~~~~~~~~~~~~~

===================================================  ============================================
case                                                 outcome
===================================================  ============================================
write to ``IRQ_STATUS`` in the cycle an event sets   the event's bit stays set
a bit
two writes to configuration within four ``clk``      the ``clk`` side ends with the last value
cycles
``power_request`` falls and rises before OFF         the sequencer goes through OFF and wakes
                                                     again once ``vdd_me_good`` has been low
``bist_start`` while BIST runs                       ignored
``ref_sof`` and ``tile_sof`` in the same cycle       both go to the same owner
``power_request`` cleared in WAKE                    the sequencer still enters ON once
                                                     ``vdd_me_good`` is up and its 16 cycles
                                                     have passed, then goes through SLEEP to
                                                     OFF. Without ``vdd_me_good`` it stays in
                                                     WAKE with ``vdd_me_req`` high
===================================================  ============================================

Power states
------------

=====  ============  =====================  ==================  ==============  ===================================
state  vdd_me_req    partition clock        partition reset     clamps          streams
=====  ============  =====================  ==================  ==============  ===================================
OFF    0             stopped                asserted            on              edge stage
WAKE   1             stopped until          asserted for 16     on              edge stage
                     ``vdd_me_good``        cycles of the
                     is synchronized        running clock
ON     1             running                released            off             the core, from the next frame
SLEEP  1             running until the      asserted after      off until the   the edge stage, from the next frame
                     core is empty          the stop            stop
=====  ============  =====================  ==================  ==============  ===================================

The sequencer leaves OFF for WAKE only when ``power_request`` is set and the
synchronized ``vdd_me_good`` has been seen low since OFF was entered, so a
quick off and on request never wakes the core on the old level of
``vdd_me_good``. It leaves WAKE for ON 16 cycles after the clock starts, and
ON for SLEEP when ``power_request`` is cleared. SLEEP ends in OFF once the
core holds no frame, owes no vector and no strobe, and runs no BIST. If
``vdd_me_good`` falls in WAKE after it was seen high, in ON or in SLEEP, the
sequencer goes straight to OFF and sets the power fault bit. The vectors that the core owed are then
lost. The rest of the core's frame is taken and dropped without vectors, and
it gets no ``stat_frame_done``. The controller goes on with the next frame.

Ownership changes once a frame. At the first start of frame on either stream,
the frame is given to the core in ON and to the edge stage in every other
state, and the same frame's start on the other stream goes to the same owner
and takes the same frame size. A first start transferred in the first cycle of
ON still goes to the edge stage, because its ready was given in WAKE. After
that cycle, the ready of a stream at a start of frame waits for the core's.
The core starts a frame only when it owns both of its streams. Each tile's
vector comes from the side that took the tile's last word, so the merged
vector stream stays in order across a change.

The block records the owners of at most two frames that one stream has started
and the other has not. A stream that is two frames ahead is held at its next
start of frame, with ready low, until the other stream starts the older of
them.

While it owns the streams, the edge stage takes reference words and drops
them, takes tiles and drops them, and sends one zero vector with bit 29 set
700 cycles after each tile's last word, with bit 30 on the frame's last tile.
It raises ``stat_frame_done`` 300 cycles after each frame's last tile word,
with ``stat_flash`` and ``stat_ref_hold`` low. It applies the flow-control
rules above except the one on reference columns.

Resets
------

==================  ===========================================================================
event               effect
==================  ===========================================================================
``rst_n`` alone     The ``clk`` domain is reset: the sequencer goes to OFF (``vdd_me_req``
                    falls), the core is clamped and reset, words in flight and vectors owed
                    are dropped, and ready, valid and status outputs are low. The APB
                    registers keep their values. After release the ``clk`` side takes a
                    fresh copy of the configuration, and if ``power_request`` is set the
                    sequencer wakes the core again once ``vdd_me_good`` has been seen low.
                    ``rst_n`` clears the power fault bit, and its forced OFF does not set
                    ``IRQ_STATUS`` bit 3. An event in the last two ``clk`` cycles and one
                    ``pclk`` cycle before ``rst_n`` (frame done, flash, BIST done, power
                    state reached) may be missing from ``IRQ_STATUS`` and ``FRAME_COUNT``.
                    ``STATUS`` and ``BIST_FAIL`` read 0 while ``rst_n`` is asserted and for
                    up to seven ``pclk`` cycles after its release. After ``rst_n`` the
                    controller starts both streams at the same frame. A frame that had
                    started on one stream only before the reset, whether the reset cut it
                    or the edge stage served it from its tiles, is not started on the
                    other. The frame that the reset cut gets no vector and no strobe.
``presetn`` alone   The APB registers take their reset values and ``pready`` is low until
                    three cycles after release. The ``clk`` side then takes the reset configuration, and
                    because ``power_request`` is now 0 a running core finishes its frame
                    with the size that the frame took at its first start, and goes to SLEEP
                    and OFF. Traffic on the streams goes on. An event (frame done, flash,
                    BIST done, power state reached) that reaches the ``pclk`` side while
                    ``presetn`` is asserted is dropped, and one counted before it is not
                    counted again. ``STATUS`` and ``BIST_FAIL`` give the current values
                    from the first transfer after the release.
==================  ===========================================================================

After ``rst_n``, each stream's words are taken and dropped without vectors until
that stream's next start of frame. A transfer in the first cycle after either
reset ends is served normally.

Partition boundary
------------------

``me_core`` has all its pins on its north edge. Its stream inputs come from
the top's port registers: a word transferred at the pins in cycle ``t`` is
presented to the core with ``ref_valid`` or ``tile_valid`` high in cycle
``t+1`` and must be taken. The core's ``ref_ready`` and ``tile_ready`` are
registered in the top and reach the pins one cycle later, so the core asserts
ready only when it can take a word two cycles later and the word that would be
transferred at the pins next is allowed by the rules above. The vector output
is valid/ready towards the top's output register. Every core output passes an
AND clamp in the top.

====================  =====  =====  =================================================
port                  dir    width  function
====================  =====  =====  =================================================
``clk``               in     1      gated partition clock
``rst_n``             in     1      partition reset from the sequencer
``test_mode``         in     1      test mode
``scan_en``           in     1      scan shift enable
``scan_in``           in     8      scan inputs
``scan_out``          out    8      scan outputs
``cfg_blocks_wide``   in     7      frame width in blocks
``cfg_blocks_high``   in     7      frame height in blocks
``cfg_threshold``     in     8      LTP threshold
``cfg_flash_cost``    in     8      flash cost floor per block
``cfg_flash_luma``    in     8      flash luma floor per block
``bist_start``        in     1      one-cycle BIST start
``bist_busy``         out    1      BIST runs
``bist_done``         out    1      BIST finished, until the next start
``bist_fail``         out    13     failing macros of the last run
``ref_valid``         in     1      reference word pushed
``ref_data``          in     32     reference word
``ref_sof``           in     1      first word of a frame
``ref_ready``         out    1      reference credit
``tile_valid``        in     1      tile word pushed
``tile_data``         in     32     tile word
``tile_sof``          in     1      first word of a frame
``tile_ready``        out    1      tile credit
``mv_valid``          out    1      vector valid
``mv_data``           out    32     vector word
``mv_ready``          in     1      vector ready
``stat_frame_done``   out    1      frame done strobe
``stat_flash``        out    1      flash, with the strobe
``stat_ref_hold``     out    1      reference hold, with the strobe
``busy``              out    1      a frame is in progress, or a vector or strobe is owed
====================  =====  =====  =================================================

The core's output register adds one cycle to the vector and the strobe, so the
core raises ``mv_valid`` 698 cycles after the cycle in which it is presented
the tile's last word, and ``stat_frame_done`` 298 cycles after it.
