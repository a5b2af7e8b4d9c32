Unadilla-ME specification
=========================

Unadilla-ME estimates one motion vector for every 16x16 luma block of a
1080p60 frame, for the frame-rate converter of a television. It is built in
IHP SG13G2 as two levels. The partition ``me_core`` holds the search datapath
and all 13 SRAMs on the switched supply VDD_ME. The top ``unadilla_me`` holds
the always-on logic on VDD in a strip along the north edge and instantiates
``me_core`` below it. The core clock ``clk`` runs at 120 MHz in both levels
and the APB clock ``pclk`` at 50 MHz in the top only.

Ports, word formats, registers, resets and power-state transitions are given
in the interface specification (``doc/interface.rst``). This document gives
the function, the micro-architecture and the budgets.

Frame and block geometry
------------------------

A frame is ``W`` blocks wide and ``H`` blocks high, set through APB within
2 to 120 and 2 to 68 (1920x1088 at full size, the last block row padded by
the frame-buffer controller). Blocks are numbered in raster order. Block
``(bx, by)`` covers pixels ``x0 = 16*bx`` to ``x0+15`` and ``y0 = 16*by`` to
``y0+15``. ``Wp = 16*W`` and ``Hp = 16*H`` are the frame size in pixels.

At 120 MHz a 1080p60 frame lasts 2,000,000 cycles. The core takes one block
every 240 cycles throughout a frame, row starts included, which is 1,958,400
cycles for 8,160 blocks. The gap at the frame boundary adds 685 cycles, so a
frame at full rate takes 1,959,085 cycles.

Pixels outside the frame
~~~~~~~~~~~~~~~~~~~~~~~~

A pixel outside the frame has the value of the nearest pixel inside it (edge
replication, applied first in x and then in y). The frame-buffer controller
applies this rule to the rows of reference columns and to the 24x24 tiles. The
core applies it to reference columns left of column 0 and right of column
``Wp-1``, which are never streamed. Every decimated pixel is computed from the
replicated full-resolution picture, so the reference and the current picture
get equal codes wherever their pixels are equal.

Input streams
-------------

Reference columns
~~~~~~~~~~~~~~~~~

For block row ``by`` the controller sends the reference columns ``x = 0`` to
``Wp-1`` of that row, in order. A column has 56 luma samples, frame rows
``y0-20`` to ``y0+35`` (48 window rows and 4 more above and below), sent as
14 words of four samples, top sample in bits 7:0. A frame is ``H`` such
groups of ``Wp`` columns, ``14*Wp*H`` words, and ``ref_sof`` marks its first
word.

Current tiles
~~~~~~~~~~~~~

For each block, in raster order, the controller sends a 24x24 tile: frame
rows ``y0-4`` to ``y0+19`` and columns ``x0-4`` to ``x0+19``. Each tile row is
six words of four pixels, left pixel in bits 7:0, and a tile is 144 words.
``tile_sof`` marks the first word of the first tile of a frame.

Coding
------

Decimation
~~~~~~~~~~

The half-resolution picture is ``h(i, j) = (p(2i, 2j) + p(2i, 2j+1) +
p(2i+1, 2j) + p(2i+1, 2j+1)) >> 2`` and the quarter-resolution picture is the
same operation applied to the half-resolution one. Both are rounded down.
Levels are named by their scale ``s``: full (1), half (2) and quarter (4).

Local ternary pattern
~~~~~~~~~~~~~~~~~~~~~

Every pixel ``c`` of a level gets a 16-bit code from its eight neighbors
``n(k)``, ``k = 0`` to ``7``, taken in raster order of the 3x3 neighborhood
with the center left out: (-1,-1), (-1,0), (-1,+1), (0,-1), (0,+1), (+1,-1),
(+1,0), (+1,+1) as (row, column). Bits ``2k+1:2k`` of the code are:

=================================  ======
condition                          bits
=================================  ======
``n(k) > c + T``                   ``01``
``n(k) < c - T``                   ``10``
otherwise                          ``00``
=================================  ======

``T`` is the threshold register (8 bits). The comparison is exact (no
saturation). The distance between two codes is the number of ones in their
exclusive-or, 0 to 16.

Codes that the search uses
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =============  ======================================  ==========================
level      block codes    reference codes per column              from the 56-row column
=========  =============  ======================================  ==========================
full       16x16          48 (window rows 0 to 47)                rows 4 to 51
half       8x8            24 (half window rows 0 to 23)           half rows 2 to 25
quarter    4x4            12 (quarter window rows 0 to 11)        quarter rows 1 to 12
=========  =============  ======================================  ==========================

Window row 0 of a level is frame row ``y0/s - 16/s``. The block's codes come
from tile rows and columns 4 to 19 (full), half tile rows and columns 2 to 9
(half) and quarter tile rows and columns 1 to 4 (quarter).

Search
------

Cost and legal range
~~~~~~~~~~~~~~~~~~~~

At level ``s`` with block size ``B = 16/s``, the cost of a displacement
``(dx, dy)`` in level pixels is the sum over ``i, j < B`` of the distance
between the block code ``(i, j)`` and the reference code at level row
``y0/s + dy + i`` and level column ``x0/s + dx + j``. A displacement is legal
when the block stays inside both the searched window and the frame:

- ``dx`` from ``max(-24/s, -x0/s)`` to ``min(24/s, (Wp - 16 - x0)/s)``,
- ``dy`` from ``max(-16/s, -y0/s)`` to ``min(16/s, (Hp - 16 - y0)/s)``.

With ``W`` and ``H`` at least 2, every range holds at least three values, so
the clamped 3x3 refinements below always fit.

Passes
~~~~~~

======  ========  ===============  =========================================================
pass    level     positions        candidates
======  ========  ===============  =========================================================
coarse  quarter   every legal one  full search, dx -6 to 6, dy -4 to 4
half    half      3 x (3x3)        coarse winner, left neighbor, temporal
fine    full      3x3              half-pass winner
======  ========  ===============  =========================================================

The three half-pass candidates, in half-resolution units, are:

- ``C0 = 2 * coarse winner``,
- ``C1 = L >>> 1``, where ``L`` is the final vector of the left neighbor
  (block ``bx-1`` of the same row), or zero for ``bx = 0``,
- ``C2 = V >>> 1``, where ``V`` is the vector stored for this block in the
  previous frame, or zero when the temporal candidate is dropped.

``>>>`` is an arithmetic shift (rounded toward minus infinity). Each
candidate center is clamped, per axis, to the legal range shrunk by one at
each end, and the nine positions around it are searched. The fine pass
searches the nine full-resolution positions around ``2 * half winner``,
clamped the same way at full resolution. The final vector is the fine winner
in full pixels, and its cost is the fine cost.

Winner and ties
~~~~~~~~~~~~~~~

A pass's winner is the position of least cost. Ties go to the smaller
``|dx| + |dy|``, then to the smaller ``dy``, then to the smaller ``dx``. The
same position reached from two half-pass candidates has the same cost and
gives the same vector.

Temporal candidate
~~~~~~~~~~~~~~~~~~

The previous vector field holds one 16-bit entry a block (``dx`` in bits 7:0,
``dy`` in bits 15:8), read before the block's own vector is written over it.
The temporal candidate is dropped (replaced by zero) for every block of a
frame when any of these holds:

- it is the first frame after a core reset, a wake-up or a BIST run,
- its ``W`` or ``H`` differs from the previous frame's,
- the previous frame was flagged as a flash.

Flash classifier
----------------

For each frame the classifier sums the final cost of every block (``S``) and
the 256 central pixels of every tile (``Y``). The luma change is
``D = |Y - Y'|``, with ``Y'`` of the previous frame. The floors are
``Fc = flash_cost * W * H`` and ``Fy = 256 * flash_luma * W * H``, where
``flash_cost`` and ``flash_luma`` are register fields.

The frames are counted from the last restart (core reset, wake-up, BIST run or
size change). Frame 0 sets ``Ac = S`` and is never flagged. Frame 1 sets
``Ay = D``, updates ``Ac`` and is never flagged. From frame 2 on, a frame is a
flash when ``S > 2*Ac + Fc`` and ``D > 2*Ay + Fy``, and ``Ac`` and ``Ay`` are
then updated. The update is ``A = A + ((X - A) >>> 2)`` for ``X = S`` or
``D``, on signed values, and applies to flagged frames too.

A flagged frame raises ``stat_flash`` and ``stat_ref_hold`` with its
``stat_frame_done`` strobe. The controller then sends the frame before the
flash as the next reference, and the core drops the temporal candidate for the
next frame. A lasting scene change gives one large luma change, so at most its
first frame is flagged, and including flagged frames in the averages lets the
averages follow the new scene.

Timing of vectors and status
----------------------------

Every vector leaves on ``mv_data`` exactly ``VECTOR_LATENCY`` = 700 cycles
after the transfer of its tile's last word, counted between the two transfer
cycles at the top's pins, as long as ``mv_ready`` stays high. The
``stat_frame_done`` strobe of a frame is at the pins exactly
``STATUS_LATENCY`` = 300 cycles after the transfer of the last word of the
frame's last tile. These figures are the same for vectors from the core and
from the edge stage.

The last word of a tile is taken only when these all hold:

- the reference columns that the block's search reads are encoded and stored
  (columns up to ``min(x0 + 43, Wp - 1)`` of its row, or the whole row),
- at least 240 cycles have passed since the last word of the previous tile,
- fewer than three vectors are waiting in the output stage or in the search,
- ``mv_ready`` is high.

Because the last words are at least 240 cycles apart, the search of every
block starts at the same offset from its last word, and the vector is ready
long before its time. While ``mv_ready`` is low, both input streams stall,
vectors wait in the output stage and the latency is not guaranteed.

The top applies the last two rules at its pins as well. The core counts a vector
as sent once the top's output ports take it, and those ports hold up to two
words while ``mv_ready`` is low, so the top counts a vector as owed until its
transfer at the pins and takes a tile's last word only while fewer than three
are owed. It also holds both streams while ``mv_ready`` is low, whoever owns
them.

The core takes no reference word of frame ``k+1`` before its own
``stat_frame_done`` strobe of frame ``k``.

Micro-architecture of me_core
-----------------------------

Units
~~~~~

====================  =================================================================
unit                  function
====================  =================================================================
``me_intake``         intake side of the partition, holding the units below it
``me_admission``      credit flow control of both streams, last-word rule, ring gating
``me_ref_encoder``    decimates and codes reference columns, writes the three rings
``me_tile_encoder``   decimates and codes tiles, writes the tile buffer being filled
``me_write_queue``    half and quarter code writes that wait for a free port
``me_search``         search side of the partition, holding the units below it
``me_scheduler``      runs the coarse, half and fine passes of one block in series
``me_window``         stages reference and current codes onto the lane rows' buses
``me_lane_row``       18 lanes with their row register and cost registers
``me_select``         least-cost winner with the tie rule
``me_candidates``     coarse winner, left neighbor, temporal candidate, clamps
``me_vector_field``   reads and writes the previous vector field in place
``me_flash``          flash classifier and the frame-done strobe
``me_output``         three vector slots and their release times
``me_bist``           march test of all 13 macros through their BIST ports
====================  =================================================================

Lane array
~~~~~~~~~~

The array has ``LANES`` = 72 lanes, a parameter of ``me_core`` that the top
never overrides, as 4 lane rows of 18. A lane compares one 16-bit current code
with one 16-bit reference code per cycle and adds the distance to its own cost
register. Each lane row has its own row register, loaded from the window bus,
and every lane reads a fixed position of it. The current codes reach all lanes
on one broadcast bus.

Schedule of one block
~~~~~~~~~~~~~~~~~~~~~

The passes of a block run in series, so the half pass of block ``n`` always
finds the final vector of block ``n-1``. Cycles count from ``block_start``,
which comes 6 cycles after the tile's last word reaches the core.

=========================================================  ==========  ==========  ============
step                                                       lanes busy  reads       winner ready
=========================================================  ==========  ==========  ============
coarse, 12 quarter rows, 4 codes a cycle from both ports   52          1 to 48     58
half, 3 candidates on 3 lane rows, 6 cycles a row          54          57 to 116   129
fine, 18 rows of 4 quarters, 4 cycles a row                36          132 to 203  213
vector in the output stage                                                         214
=========================================================  ==========  ==========  ============

In the coarse pass one quarter reference row is loaded into every row
register at once, and lane row ``k`` serves the dy indices ``k``, ``k+4`` and
``k+8`` (dy + 4) in turn, each against the current row that pairs with it. In
the half pass each candidate has its own lane row and row register, and the
three run in step on the same current rows. Each candidate gets two cycles of
a half row on both ports of both half macros. Five cycles a row would not do,
because the half ring has 21 column pairs: a span that wraps from pair 20 to
pair 0 takes two neighboring words from one macro, and three such spans can
need 12 words from one macro in a row. The coarse winner's candidate is read
last in each half row, so the half pass starts before the coarse winner is
known. The fine pass uses 36 lanes because the searched tile buffer gives two
words (four codes) a cycle and a current row is eight words. Every lane reads a
fixed position of its lane row's code bus, and the row register feeds that bus
through a small per-pass select for lanes 6 to 12. Lanes 13 to 17 of lane row
3 serve no pass, and synthesis removes their logic.

The cycle model (``model/schedule.py``) checks this schedule against the port
accounting of every row and the frame time at 1920x1088 with both streams at
full rate. It follows the reference stream column by column, with the ring
gate, the row-end flush line and the row start, and leaves out the stalls of
the write queues. It gives 214 cycles a block against the bound of 216, one
vector every 240 cycles throughout a frame for every width from 2 to 120
blocks, and 1,959,085 cycles a frame. With an 80-column ring the same rules
give 263 cycles a block.

Memories
~~~~~~~~

Each SRAM sits behind a wrapper that also carries its BIST port. Read data is
captured in a register at the macro's pins with no logic in front of it, so a
read returns its data two cycles after the address. ``A_DLY`` and ``B_DLY``
are tied high.

=====================  =================================  ==========================================
instances              macro                              contents
=====================  =================================  ==========================================
``u_ref_full0..3``     RM_IHPSG13_2P_512x32_c2_bm_bist    full-resolution codes, 48 rows, 84-column ring
``u_ref_half0..1``     RM_IHPSG13_2P_256x32_c2_bm_bist    half-resolution codes, 24 rows, 42-column ring
``u_ref_quarter``      RM_IHPSG13_2P_256x32_c2_bm_bist    quarter-resolution codes, 12 rows, 20-column ring
``u_tile0..1``         RM_IHPSG13_2P_256x32_c2_bm_bist    codes of one tile at all levels, 168 words
``u_mv0..3``           RM_IHPSG13_1P_512x64_c2_bm_bist    previous vector field, four entries a word
=====================  =================================  ==========================================

Rings
~~~~~

Each level keeps its reference codes in a ring of column slots. A column's
slot is its position in a count of columns that runs on across block rows and
frames, modulo the ring size, so the next row's first columns fall into slots
that the last blocks of the row no longer read. The ring sizes are 84 full,
42 half and 20 quarter columns. Two codes share a word: column pair ``p``
holds slots ``2p`` (bits 15:0) and ``2p+1`` (bits 31:16), written one code at
a time with the bit mask.

=========  ===============  =====================================================================
level      macro of (r, p)  address
=========  ===============  =====================================================================
full       ``(p + r) % 4``  ``10*r + p/4`` for ``p < 40``, else ``480 + 12*(p - 40) + r/4``
half       ``(p + r) % 2``  ``10*r + p/2`` for ``p < 20``, else ``240 + r/2``
quarter    the one macro    ``10*r + p``
=========  ===============  =====================================================================

The skew by row spreads the 48 codes of a full-resolution column over all
four macros, 12 writes each in 14 stream cycles.

A code becomes complete only when the stream has gone past its neighbors: the
full code of column ``x`` needs raw column ``x+1``, the half code of half
column ``h`` needs raw column ``2h+3``, and the quarter code of quarter column
``q`` needs raw column ``4q+7``. The columns that the core replicates right
of the row count as raw columns ``Wp`` to ``Wp+3``. They are all equal to the
last column, so the core codes them as one line of 14 words, the row-end
flush, which counts as raw column ``Wp+3`` and writes the codes that the four
columns complete.

Every code write is gated by the slot that it lands in. The column that the
slot still holds must lie left of the first column that block ``m`` reads
(``16*m - 24`` in its row), where ``m`` is the oldest block whose search has
not finished, counting blocks whose tiles have not arrived yet. A raw column is
taken only when all the writes that it causes are allowed. Inside a row this
is ``x <= 16*m + 60`` for raw column ``x``, and the next row's columns count on
from ``Wp``. With 84 columns the ring lets block ``m+1``'s columns (up to raw
column ``16*m + 59``) arrive while block ``m`` is searched.

Writes to the half and quarter macros use port B, which the search also takes
during the coarse and half passes. Codes that meet a busy port wait in a queue
of 24 entries for each level, and the stream stalls when the queue is full. At
full rate a row end can fall in a coarse pass, and the quarter queue then holds
the codes of the row's last column and of the flush line. The next row's first
word is taken as soon as the flush line is in the coder, while the queues may
still hold codes of the row before. Those codes do not count towards the new
row's written columns, and the last blocks of the row before wait for them.

Tile buffer
~~~~~~~~~~~

Tile ``n`` is coded into ``u_tile`` number ``n % 2`` while the other holds
the block being searched. A tile's words are taken only when its buffer is
free. Full codes are at ``8*i + j/2``, half codes at ``128 + 4*i + j/2`` and
quarter codes at ``160 + 2*i + j/2`` (row ``i``, column ``j``, two codes a
word, even ``j`` in bits 15:0).

Vector field
~~~~~~~~~~~~

Block ``b = W*by + bx`` has entry ``b % 4`` (bits ``16*(b%4)+15`` to
``16*(b%4)``) of word ``b/4``, and the word is at address ``(b/4) % 512`` of
``u_mv`` number ``(b/4) / 512``. Each block reads its word before the half
pass and writes its own entry with the bit mask after the fine pass.

Clocks, resets and modes
------------------------

==========  =========  ==========================  ============================================
clock       port       period                      domain
==========  =========  ==========================  ============================================
``clk``     north      8.333 ns (120 MHz)          top edge stages and sequencer, and ``me_core``
                                                   through one clock gate in the top
``pclk``    north      20 ns (50 MHz), async       APB registers
shift       both       40 ns (25 MHz)              mode ``shift``
==========  =========  ==========================  ============================================

The modes are ``func`` and ``shift``. Every flop is a scan flop. ``me_core``
has eight chains on ``clk`` and the top has one chain on ``clk`` and one on
``pclk``. No chain crosses a clock or power domain. In ``test_mode`` the
partition clock gate is open, the clamps pass, resets come straight from the
reset ports, and ``vdd_me_req`` is forced high after its flop.

Floorplan
---------

The top is a rectangle near 2:1, long side east-west, sized at freeze so that
all standard cells of both levels and the SRAMs fill 53% of its core. The
trial floorplan had a core of 3,100.8 by 1,553.58 um; the outline for 53% with
the routed cell areas of run 024 is a core of 3,540.00 by 1,772.82 um (README,
Outline for 53%). The always-on strip spans
the core width along the north edge and is 90.72 um (24 rows) tall. West pins sit on the west edge within the strip,
east pins on the east edge within the strip, and the rest on the north edge.
``me_core`` fills the core below the strip and has all its pins on its north
edge: stream inputs at the west end, vectors and status at the east end, and
configuration, BIST and scan between them.

Inside ``me_core`` (3,050.4 by 1,459.08 um in the trial floorplan, 3,489.6 by
1,678.32 um on the outline for 53%, filling the core below the strip) the macros
stand in R0 or MX so that their pin edge faces a logic channel of at least 40 um.
The columns reach the north edge of ``me_core``, so its pins lie between them.

==========================================  ================================================
region                                      contents
==========================================  ================================================
south row, flush with the south edge, MX    ``u_ref_full0..3``
west column, face-to-face pairs             ``u_tile0..1``, ``u_ref_quarter``, ``u_ref_half0..1``
east column, face-to-face pairs             ``u_mv0..3``
center                                      lane array, window and broadcast buses, select,
                                            candidates, flash classifier, BIST controller
north band                                  stream intake and encoders (west), output stage (east)
==========================================  ================================================

Signals use Metal1 to Metal5. Over the SRAMs Metal1 to Metal3 are blocked
and Metal4 is blocked in bars over nearly half of each macro's width, so a net
crosses an SRAM north-south only on the Metal4 gaps between the bars and
east-west on Metal5 between the grid's straps.

Power grid
----------

Both levels have Metal1 followpin rails, Metal5 straps that also cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps. The supply pins of
``me_core`` are its TopMetal1 straps, and the top draws its own TopMetal1
straps at the same positions. TopMetal2 belongs to the chip, whose straps tap
the block's TopMetal1 straps where the nets match: six VDD_ME and six VSS
straps over ``me_core`` and four VDD straps over the strip. VSS is one net in
metal across both levels.

Budgets
-------

==================  ======================================================================
item                budget
==================  ======================================================================
cells               ``me_core`` about 73,000 switched, the top about 2,100 always-on
utilization         53% of the top's core, over both levels
static IR drop      1.6% at the workload's power: ``me_core`` 1.2%, the top 0.4%
clock               8.333 ns at slow, 1.08 V, 125 C, 0.25 ns setup and 0.05 ns hold
                    uncertainty, 5% OCV
throughput          240 cycles a block, 210 scheduled, a 1080p frame within 2,000,000 cycles
latency             ``VECTOR_LATENCY`` = 700 cycles, constant
==================  ======================================================================

The IR-drop budget is 2% at 1.25 times the workload's power, which is 1.6% at
the workload's power, shared between the levels because their drops add.

The plan estimated 27,000 switched and 4,000 always-on cells. The first
synthesis with ``LANES`` = 72 (run 001) gave ``me_core`` 78,096 cells, 73,118
without the buffers that ABC inserts, and the top 2,089. The estimate above is
corrected to those counts. The partition's count is not a matter of the lane
count, which the schedule fixes: the 72 lanes take about 11,400 cells, and the
rest goes to the window staging and its per-row code buses (about 9,700), the
select trees (about 9,500), the reference and tile encoders with their column
buffers and write queues (about 15,000), the BIST comparators (about 1,900) and
about 10,100 flip-flops in all. The floorplan is sized from the measured area at
freeze, so the 53% utilization holds with the corrected count.
