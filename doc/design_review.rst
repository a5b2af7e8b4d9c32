Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each fault below held for the plan. The fix is the
one in the specification, and the last column names the testbench run
(``+test=NAME``), model check or flow run that covers it.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Three half-pass candidates on 16-lane rows need six lane rows, so only
       two run at once and a block takes 248 cycles. A 10-code span at an even
       half-resolution dx covers 6 words, 18 reads in 4 cycles against 16
       ports.
     - serious
     - 4 lane rows of 18, one lane row and row register per candidate, half
       codes interleaved by column pair, 5 cycles a row (210 cycles
       scheduled)
     - ``model/schedule.py`` (at most 216 cycles a block), ``candidates_far``,
       ``workload`` (``block_cycles`` at most 240)
   * - R2
     - Choosing ``LANES`` from the cell count could give 48 (coarse pass in
       two sweeps, over 240 cycles) or 80 to 90 (lanes that shorten no pass,
       since every pass is bound by SRAM ports).
     - serious
     - ``LANES`` fixed at 72 by the schedule; the first synthesis count is
       reported against the estimate, which is corrected rather than the
       design padded or cut
     - synthesis cell record in ``runs/``
   * - R3
     - Block 0 of a row needs 44 columns of 14 words (616 cycles) against
       611 cycles of frame slack a row, and clamping only to the stored window
       let block 0 read the previous row's codes for negative dx.
     - serious
     - candidates clamped to frame and window, only in-frame columns streamed,
       next row's first columns written during the last blocks of a row
     - ``model/schedule.py`` (1080p frame time), ``edges``
   * - R4
     - The 4-column look-ahead completes codes of column x0+40, whose ring slot
       holds column x0-40, while block n-1 (winner near dx -24) still reads it
       in its fine pass.
     - serious
     - every code write gated by the ring slot it lands in, a raw column taken
       only when those slots are free
     - ``edges`` (winner at dx -24 with both streams always valid)
   * - R5
     - Interleaving by column pair alone sent all 48 codes of a column to one
       full-resolution macro, 24 write cycles every 14 stream cycles.
     - moderate
     - column pair p of row r in macro (p + r) mod 4
     - ``workload`` with both streams always valid
   * - R6
     - A wake-up in mid-frame gave the streams to a core that waited for the
       next ``tile_sof``, so the frame lost its vectors or the tile stream
       hung, and a reference stream running ahead misaligned the window.
     - serious
     - ownership changes at a start of frame, the core starts only with both
       streams, and the edge stage's owed vectors still leave
     - ``power`` (wake in mid-frame with the reference stream ahead)
   * - R7
     - Sleep at a frame boundary clamped the core while its last three vectors
       (due 240, 480 and 720 cycles later, one with the frame-end flag) were
       still in its output stage.
     - serious
     - each tile's vector comes from the side that took its last word, and the
       clamps stay open and the clock running until the core is empty
     - ``power`` (sleep with back-to-back tiles, vector count equal to tile
       count)
   * - R8
     - The flash decision for frame k came about 200 cycles after the
       controller had committed frame k as the next reference, so frame k+1
       was searched against the flash.
     - serious
     - ``stat_frame_done`` strobe with ``stat_flash`` and ``stat_ref_hold``,
       no reference word of frame k+1 before it, the edge stage strobes too
     - ``flash`` (asserts that no reference word of frame k+1 is taken before
       the strobe)
   * - R9
     - Scan shifting drove ``vdd_me_req`` from the sequencer's flop and could
       switch VDD_ME off during test, and registering every port put scan and
       test inputs behind scan flops.
     - serious
     - ``vdd_me_req`` forced high in ``test_mode``, and clocks, resets, scan
       and test ports exempt from port registers
     - scan shift simulation through every chain with ``vdd_me_req`` held
       high (``make scan-shift``, run 012)
   * - R10
     - While off, the edge stage dropped tiles regardless of ``mv_ready``, so
       under a long stall it owed more zero vectors than it could hold.
     - moderate
     - the edge stage applies the core's flow control in every power state
     - ``power`` (``mv_ready`` stalls while off, vector count equal to tile
       count)
   * - R11
     - A fine pass on all 72 lanes at 2 cycles a row needs a new current row
       (8 words) every 2 cycles, but the searched tile buffer gives 2 words a
       cycle.
     - moderate
     - the fine pass stays at 4 cycles a row on 36 lanes
     - ``model/schedule.py`` (fine-pass bound)

Findings on the revised plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ownership changed per stream, a wake between frame k's
       ``ref_sof`` and its ``tile_sof`` gave the core frame k's tiles and the
       edge stage its reference. The core then waited for a reference that
       only came after frame k's strobe, and neither moved again.
     - serious
     - one owner per frame, chosen at whichever start of frame comes first and
       applied to the same frame's start on the other stream
     - ``power`` (wake in mid-frame with the reference stream ahead)
   * - S2
     - Software clears and sets ``power_request`` within a few cycles while
       ``vdd_me_good`` is still high, and WAKE accepts the old level. VDD_ME
       then dips while the state is ON.
     - serious
     - OFF is left only after the synchronized ``vdd_me_good`` was seen low,
       and a fall of ``vdd_me_good`` outside OFF forces OFF with a power fault
     - ``power`` (quick off-on request)
   * - S3
     - The plan gave no averaging rule for the flash classifier. If flagged
       frames are left out of the averages, a scene cut is flagged again in
       every later frame and the old reference is held forever.
     - serious
     - averages, floors and start-up rule specified, both the cost and the
       luma change must be outliers, and flagged frames enter the averages
     - ``flash`` (scene cut flagged at most once), ``model/test_model.py``
   * - S4
     - After a frame-size change or a BIST run the temporal candidate read
       vectors that were never written or the BIST's pattern.
     - moderate
     - the temporal candidate is also dropped in the first frame after a size
       change or a BIST run
     - ``geometry_small`` (size change), ``bist``
   * - S5
     - Codes at the left and right frame edges needed columns that are never
       streamed, and a border value chosen by the encoder could differ from the
       controller's padding of tiles.
     - moderate
     - pixels outside the frame repeat the nearest edge pixel, in the
       controller's tiles and padded rows and in the core's generated columns
     - ``edges``, ``geometry_small``, ``geometry_wide``
   * - S6
     - With an 80-column ring the slot rule held three columns back until the
       searched block ended (252 cycles a block), and half and quarter writes
       met ports taken by the coarse and half passes.
     - serious
     - full ring widened to 84 columns (half 42), half and quarter writes
       queued behind the search's port claims
     - ``model/schedule.py`` (80 and 84 columns compared), ``workload``
