.. ======================================================================
.. plan.rst
.. hdr_recon specification and implementation plan
.. ======================================================================

######################################
hdr_recon motion-compensated HDR block
######################################

1 Design
========

hdr_recon builds 16-bit linear HDR frames for an 8K60 camera whose sensor
alternates long and short exposures. For every frame it estimates motion
against the previous frame by 3D recursive search (3DRS) on an 8-bit luma
plane, synthesizes the missing exposure from the previous raw frame with two
cascaded three-input medians, and blends both exposures by a saturation
weight. It works memory to memory on 8x8 raw Bayer tiles through one 256-bit
AXI4 read master and one 256-bit AXI4 write master, and it is programmed
over AXI4-Lite. The SoC carries one instance.

The block is implemented flat as one level on ASAP7. It is timed at
SS 0.63 V 100 C with 5% OCV for setup and at SS and FF for hold.

.. list-table:: Main figures
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 891 MHz (1.122 ns), or 1 GHz (1.000 ns) in the 1 GHz grade
       (section 18)
   * - Control clock ``clk_ctrl``
     - 445.5 MHz (2.244 ns), or 500 MHz (2.000 ns), divided from ``clk``
       inside the block
   * - Tile
     - 8x8 raw samples, 12 bits in 16-bit words
   * - Tile slot
     - 20 core cycles
   * - Tile rate
     - 24 core cycles or less at a 200-cycle NoC read round trip, for any
       motion
   * - SAD lanes (``LANES``)
     - 32 (accepted range 24 to 48, bounded at 32 by the window store)
   * - Frame size
     - 24 to 960 tiles wide in steps of 8, 1 to 540 tiles high
   * - Macros
     - 21: eight fakeregfile_128x64, five fakeram_256x128, eight fakeram_256x64
   * - Outline
     - 249.75 x 199.80 um (section 12), or 236.25 x 189.00 um in the
       SoC's slot (section 19)

8K60 gives 960 x 540 = 518,400 tiles a frame and 31.1 Mtiles/s, so at
891 MHz a tile may take 891e6 / 31.1e6 = 28.6 cycles. The block's target
is 24, and its slot of 20 cycles leaves room to make up NoC stalls
(section 6.4).

2 Units and data flow
=====================

The units below are one module each. Every unit runs on ``clk`` except the
register block, which runs on ``clk_ctrl``.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Macros
   * - Fetch and write-back
     - ``hdr_fetch``
     - Frame control, configuration copy, AXI4 read and write masters,
       request generation for the raw, luma-above, window and vector
       streams, response steering, HDR, luma and vector write-back
     - none
   * - Luma extraction
     - ``hdr_luma``
     - One 8-bit sample per Bayer quad from the raw beats as they arrive,
       luma tile FIFO for the estimator and the write-back
     - none
   * - Motion estimator
     - ``hdr_me``
     - Candidate generation, window store, unaligned select, 32 absolute
       differences, adder tree, penalty, best vector, vector store
     - 8 window, 5 vector
   * - Compensator
     - ``hdr_comp``
     - Compensation requests, aligned fill of the cache, exposure scaling,
       two cascaded medians, 4 samples per cycle
     - 4 cache
   * - HDR merge
     - ``hdr_merge``
     - Merge input buffer, saturation-weighted blend at 4 pixels per cycle,
       merge output buffer
     - 2 in, 2 out
   * - Registers
     - ``hdr_regs``
     - AXI4-Lite register file, interrupt, counters
     - none
   * - Clocks and resets
     - ``hdr_clkrst``
     - ``clk_ctrl`` gate, reset synchronizers
     - none

Raw beats of the current tile go from fetch into the merge input buffer and,
in the same cycle, into luma extraction. Luma tiles wait in a FIFO for the
estimator and for the luma write-back. The estimator reads the previous
frame's luma from the window store, which fetch fills strip by strip, and the
previous frame's vectors from the vector store. Each best vector goes to the
vector write-back and, with its neighbour's vector, to the compensator. The
compensator requests the previous-frame beats that the two vectors point at,
aligns them into the cache, reads the current tile once from the merge input
buffer and hands current and synthesized samples to the merge. The merge
writes HDR tiles into the merge output buffer, which the write-back empties.

Every stream is in walk order (section 3.1), two tile rows at a time. All flow
control is by valid and ready or by credits, so NoC latency and
back-pressure stall whole tiles and never split one.

3 Algorithm
===========

This section is bit-exact. The reference model ``model/hdr_model.py``
implements it and the RTL must give identical memory contents.

3.1 Notation
------------

``W`` and ``H`` are the frame width and height in tiles. Raw coordinates
are ``0 <= X < 8W`` and ``0 <= Y < 8H``, luma coordinates ``0 <= x < 4W``
and ``0 <= y < 4H``. ``clamp(a, lo, hi)`` is ``min(max(a, lo), hi)``.
``Rc`` and ``Rp`` are the current and previous raw frames, using bits 11:0
of each 16-bit word (bits 15:12 are ignored). ``Yc`` and ``Yp`` are the
current and previous luma planes. ``med3(a, b, c)`` is the median of three.
The block processes tiles in passes of two tile rows. Pass ``p`` covers
tile rows ``2p`` and ``2p+1`` and walks the columns, the upper tile of a
column before the lower one::

    (0, 2p), (0, 2p+1), (1, 2p), (1, 2p+1), ..., (W-1, 2p), (W-1, 2p+1)

With ``H`` odd the last row is a pass of its own, walked left to right. The
walk index of a tile is ``t = 2Wp + 2tx + (ty - 2p)`` in a pass of two rows
and ``t = 2Wp + tx`` in the last pass of one row. The upper tile of a column
is the one with ``ty = 2p``, which includes the tile of a one-row pass.
Every unit reads, computes and writes tiles in walk order.

3.2 Luma
--------

Luma sample ``(x, y)`` comes from the Bayer quad at raw ``(2x, 2y)``::

    sum    = Rc(2x, 2y) + Rc(2x+1, 2y) + Rc(2x, 2y+1) + Rc(2x+1, 2y+1)   (14 bits)
    Yc(x,y) = min(255, (sum * LUMA_GAIN) >> 12)

``LUMA_GAIN`` is 16 bits. Software sets it per frame so that long and short
frames give comparable luma.

3.3 Motion estimation
---------------------

Vectors are in luma samples, ``dx`` in -48..48 and ``dy`` in -24..24.
``clip(v)`` clamps ``dx`` to -48..48 and ``dy`` to -24..24.

The support of tile ``(tx, ty)`` is the 8x8 luma block at origin
``(ox, oy) = (4tx - 4, 4ty - 4)``, with coordinates clamped to the frame::

    S(i, j)   = Yc(clamp(ox + j, 0, 4W-1), clamp(oy + i, 0, 4H-1))        i, j = 0..7
    B_v(i, j) = Yp(clamp(ox + j + dx, 0, 4W-1), clamp(oy + i + dy, 0, 4H-1))
    SAD(v)    = sum over i, j of |S(i, j) - B_v(i, j)|                   (0..16320)

``Vc(tx, ty)`` is the best vector of the current frame and ``Vp(tx, ty)``
the vector word of the previous frame (only ``dx`` and ``dy`` are used).
A neighbour outside the frame gives the zero vector. The spatial
candidates come from tiles that the walk has already estimated, and S0 is
always the tile estimated just before in the same pass. The eight
candidates, in their index order, are:

.. list-table:: Candidates
   :header-rows: 1

   * - Index
     - Name
     - Vector
     - Penalty
   * - 0
     - S0, tile before
     - upper tile of a two-row pass ``clip(Vc(tx-1, ty+1))``, lower tile
       ``clip(Vc(tx, ty-1))``, tile of a one-row pass ``clip(Vc(tx-1, ty))``
     - ``PEN_S``
   * - 1
     - S1, above-left
     - ``clip(Vc(tx-1, ty-1))``
     - ``PEN_S``
   * - 2
     - S2
     - upper tile ``clip(Vc(tx+1, ty-1))`` (above-right), lower tile
       ``clip(Vc(tx-1, ty))`` (left)
     - ``PEN_S``
   * - 3
     - T0, temporal
     - ``clip(Vp(tx, ty))``
     - ``PEN_T``
   * - 4
     - T1, temporal below-right
     - ``clip(Vp(tx+1, ty+1))``
     - ``PEN_T``
   * - 5
     - T2, temporal below-left
     - ``clip(Vp(tx-1, ty+1))``
     - ``PEN_T``
   * - 6
     - U0, update of S2
     - ``clip(S2 + r0)``
     - ``PEN_U``
   * - 7
     - U1, update of S0
     - ``clip(S0 + r1)``
     - ``PEN_U``

The cost of a candidate is ``SAD(v) + 4 * penalty`` (15 bits). The best
vector has the lowest cost, and of equal costs the lowest index wins.
``Vc(tx, ty)`` is stored with the SAD of the chosen candidate (without its
penalty).

The updates ``r0`` and ``r1`` come from a 16-bit LFSR ``L``. At frame start
``L = SEED`` (``0x0001`` when ``SEED`` is zero). The tile of walk index
``t`` uses the value after ``t`` steps, where one step is::

    L = {L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]}

``r0 = TAB[L[2:0]]`` and ``r1 = TAB[L[5:3]]`` with ``TAB`` as (dx, dy):
(+1, 0), (-1, 0), (0, +1), (0, -1), (+2, 0), (-2, 0), (0, +2), (0, -2).

3.4 Compensation
----------------

For a vector ``v``, the compensation block of tile ``(tx, ty)`` has its raw
origin at ``(bx, by) = (8tx + 2dx, 8ty + 2dy)``::

    P_v(i, j) = Rp(clamp(bx + j, 0, 8W-1), clamp(by + i, 0, 8H-1))     i, j = 0..7

``v_self = Vc(tx, ty)``. ``v_nbr`` is ``Vc(tx-1, ty)`` when ``tx > 0``,
``Vc(tx, ty-1)`` when ``tx = 0`` and ``ty > 0``, and ``v_self`` at tile
(0, 0). For every sample of the tile::

    C     = Rc(8tx + j, 8ty + i)
    Cs    = min(4095, (C * XGAIN) >> 8)
    P1    = P_v_self(i, j)
    P2    = P_v_nbr(i, j)
    m1    = med3(P1, P2, Cs)
    lo    = max(0, Cs - TOL)
    hi    = min(4095, Cs + TOL)
    Z     = med3(m1, lo, hi)

``XGAIN`` (Q8.8) scales the current exposure to the previous one. ``Z`` is
the synthesized sample of the missing exposure. ``TOL`` (12 bits) limits how
far it may stray from the scaled current sample.

3.5 HDR merge
-------------

With ``CUR_LONG`` set the current frame is the long exposure::

    L   = CUR_LONG ? C : Z
    S   = CUR_LONG ? Z : C
    Lh  = min(65535, (L * GAIN_L) >> 8)
    Sh  = min(65535, (S * GAIN_S) >> 8)
    w   = (L >= SAT_HI) ? 0 : min(256, ((SAT_HI - L) * SAT_SLOPE) >> 4)
    HDR = (Lh * w + Sh * (256 - w) + 128) >> 8

``GAIN_L`` and ``GAIN_S`` are Q8.8, ``SAT_HI`` is 12 bits and ``SAT_SLOPE``
8 bits. HDR is written as a 16-bit word.

4 Memory formats
================

All addresses are byte addresses, little-endian, and every base is 4 KB
aligned (the base registers hold address bits 39:12). ``HP = ceil(H/2)``.

.. list-table:: Frame layouts
   :header-rows: 1

   * - Buffer
     - Address of a unit
     - Contents
   * - Raw (current, previous), HDR
     - tile ``(tx, ty)`` at ``BASE + (ty*W + tx)*128``
     - beat ``b`` (0..3) at ``+32b`` holds rows ``2b`` and ``2b+1``;
       sample (row ``2b+s``, column ``c``) at ``+32b + 16s + 2c``
   * - Luma (current, previous)
     - luma tile ``(tx, ty)`` at ``BASE + (tx*HP + (ty >> 1))*32 + (ty & 1)*16``
     - byte ``4r + c`` is ``Y(4tx + c, 4ty + r)``
   * - Vectors (current, previous)
     - ``BASE + (ty*W + tx)*4``
     - bits 7:0 ``dx``, 15:8 ``dy`` (two's complement), 31:16 SAD

A luma tile is the 4x4 luma of one raw tile. Two vertically adjacent luma
tiles share a beat, and the beats of one tile column are contiguous, so a
window strip (one luma tile column of the search rows) is one burst.

5 Memories
==========

Every macro stands behind a wrapper of the project (``hdr_sram_256x128``,
``hdr_sram_256x64``, ``hdr_rf_128x64``). A read returns data in the cycle
after the cycle with ``ce`` (or ``ren``) high, and the data is undefined in
any other cycle, so every read is registered where it is used. The kit's
Liberty views are typical only and are derated by 10%.

.. list-table:: Macro groups
   :header-rows: 1

   * - Group
     - Count
     - Kit macro
     - Organization and use
   * - Window
     - 8
     - fakeregfile_128x64 (1R1W, bit write mask)
     - previous-frame luma search window, 32 strip slots
   * - Vector
     - 5
     - fakeram_256x128 (1RW)
     - macros 0 to 2: previous-frame vector row ``m`` in macro ``m mod 3``;
       macros 3 and 4: current-frame row ``2p+1`` in macro ``3 + (p mod 2)``;
       word ``tx >> 2``, lane ``tx & 3`` (bits ``32*lane +: 32``);
       words 240 to 255 of macro 3 hold the queue of 16 luma tiles above
   * - Cache
     - 4
     - fakeram_256x64 (1RW), side by side as 256 words of 256 bits
     - aligned compensation beats, 8 words per tile, 32 tile slots
   * - Merge in
     - 2
     - fakeram_256x64, side by side as 256 words of 128 bits
     - current raw tiles, word ``8*(t mod 32) + row``, 32 tile slots
   * - Merge out
     - 2
     - fakeram_256x64, side by side as 256 words of 128 bits
     - HDR tiles, word ``8*(t mod 32) + row``, 32 tile slots

5.1 Window store
----------------

The window of pass ``p`` covers luma rows ``8p-32`` to ``8p+31`` (64 rows)
and, for column ``tx``, luma columns ``4tx-52`` to ``4tx+51``. The support
of the upper tile spans rows ``8p-4`` to ``8p+3`` and that of the lower tile
rows ``8p`` to ``8p+7``, so with ``dy`` in -24..24 the candidates read
window rows 4 to 59 and 8 to 63, and one window serves both tiles of a
column. A strip is one luma tile column (4 columns) of the 64 window rows,
which is exactly 8 beats, luma pairs ``p-4`` to ``p+3``. Strips are counted
on through the frame: strip ``s`` of pass ``p`` has the running number
``S = pW + s``, and ``pW`` is even because ``W`` is a multiple of 8.
Column ``tx`` reads strips ``tx-13`` to ``tx+12`` of its pass (those inside
the frame).

A word holds eight horizontally adjacent samples of one row, that is, the
two strips of a strip pair. A sample at window row ``i = y - (8p - 32)``
(0..63) of strip ``S`` lives at::

    group  = (S >> 1) mod 16
    macro  = 2*(i mod 4) + (group mod 2)
    word   = 8*(i >> 2) + (group >> 1)
    bytes  = 4*(S mod 2) .. 4*(S mod 2) + 3 of the word

Any four consecutive rows and two consecutive strip pairs then fall in eight
different macros, so one cycle reads 4 rows of 16 samples and the select
takes 4 rows of 8 samples at any offset. Each macro holds one row in four of
the 64 for 8 of the 16 strip pairs, all 128 words, so the store has 32 strip
slots against the 26 that a column reads. Rows outside the frame are not
fetched, and the select clamps a row to the first and last frame rows held,
window rows ``max(0, 32-8p)`` and ``min(63, 4H+31-8p)``. Columns are clamped
as in release 1.0. A strip beat is written through the write mask (half a
word). Its rows ``i`` and ``i+4`` share a macro, so a beat takes two cycles
of the write ports, 8 of the 20 cycles of a tile.

Strip ``S`` may be requested once strip ``S-32`` is released. The estimator
releases strip ``s`` of a pass after the last candidate issue of the last
tile of column ``s+13`` (the lower tile, or the only one in a one-row pass),
and all remaining strips of a pass after its last tile. Column ``tx`` needs
strip ``min(tx+12, W-1)`` landed. Strip ``tx+12`` reuses the slot of strip
``tx-20``, which column ``tx-7`` releases, so a strip leads its use by 6
columns, 12 tile slots (240 cycles at the 20-cycle slot), against a read
round trip of 200 cycles and 8 beats of transfer. At a pass change the
count holds, because the first 13 strips of the next pass reuse slots that
the last 13 columns of the pass free one a column. In the one-row last pass
a column is one tile, so where the slots bind the lead is 6 tile slots (120
cycles) and that row runs at the round trip's pace (section 6.4).

5.2 Vector store
----------------

A pass reads the previous-frame rows ``2p`` to ``2p+2``: the upper tile's
T0 from row ``2p`` and T1 and T2 from row ``2p+1``, the lower tile's T0 from
row ``2p+1`` and T1 and T2 from row ``2p+2``. Row ``r`` lives in macro
``r mod 3``. The previous vectors arrive in groups, one group for each 8
tile columns of a pass: group ``b`` of pass ``p`` holds positions ``8b`` to
``8b+7`` of rows 0, 1 and 2 for ``p = 0``, and of rows ``2p+1`` and
``2p+2`` for ``p > 0``, each row only where it is inside the frame. A tile
of column ``tx`` waits for group ``min(tx+1, W-1) >> 3`` of its pass, so it
waits for the beat that it needs and not for a whole row, and the one-row
last pass (``H`` odd and above 1) fetches nothing and waits for nothing.

Row ``r`` overwrites row ``r-3`` word by word. Group ``b`` of rows
``2p+1`` and ``2p+2`` overwrites positions ``8b`` to ``8b+7`` of rows
``2p-2`` and ``2p-1``, whose last reads are by the upper tiles of columns
``8b+7`` and ``8b+8`` of pass ``p-1``. The group goes out no earlier than 12
tile slots before column ``max(8b-1, 0)`` of pass ``p``, at least ``2W-30``
slots after those reads, 18 slots at the smallest width of 24 tiles. An assertion in the
store checks that no word is written before the last read of the row that it
replaces.

The current frame's row ``2p+1`` is written by the lower tiles to macro
``3 + (p mod 2)``, four vectors a word, because the macro has no write mask.
The upper tiles of pass ``p`` read row ``2p-1`` from the other macro for S1,
S2 and, at ``tx = 0``, the neighbour vector of the compensator. Row ``2p``
is never stored: a lower tile takes S1 and S2 from the tiles three and two
back, held in registers. Writing row ``2p+1`` overwrites row ``2p-3``, which
pass ``p-1`` read last.

A row takes at most 240 words, so the queue of luma tiles above uses words
240 to 255 of macro 3 instead of 2,048 flops. Only upper tiles with
``ty > 0`` take a luma tile above, one a column, because the lower tile's
upper neighbour is the upper tile, which the pass extracts itself. Fetch
reads a luma tile above only when fewer than 16 are outstanding or queued.

5.3 Cache
---------

The compensator fetches each block in four beat rows of two tile columns.
For block origin ``(bx, by)``, beat row ``k`` (0..3) reads the beats of raw
row pair ``clamp(by/2 + k, 0, 4H-1)`` in tile columns
``a = clamp(bx, 0, 8W-1) >> 3`` and ``b = clamp(bx+7, 0, 8W-1) >> 3``. The
two beats of a beat row are combined into one aligned beat (the 16 samples
of output rows ``2k`` and ``2k+1``), with clamped rows replicated, and
written to the cache. A block costs 4 cache writes, and the second block is
neither fetched nor written when ``v_nbr`` equals ``v_self``.

Blocks are fetched in the order ``v_nbr``, then ``v_self``. The fill keeps
the raw beat of column ``b`` of each beat row of the last block of a tile
(four beats of 192 bits), and the request side keeps their column and row
pairs. There are two such sets, one for each row of a pass, selected by
``ty mod 2``. Each block compares with the set of its tile's row and then
replaces it, so the first block of a tile meets the last block of the left
tile (two tiles back in a two-row pass) and the second block meets the
first. Both sets are emptied at the start of a frame and are kept across
passes, so the first tile of a pass meets the last block that the previous
pass left in the set of its parity. A beat row is then fetched as follows:

.. list-table:: Beats fetched for beat row ``k``
   :header-rows: 1

   * - Condition
     - Beats fetched
     - First column taken from
   * - kept column equals ``a`` and kept pair ``k`` equals this pair
     - column ``b`` only
     - the kept beat
   * - otherwise, ``a`` equals ``b``
     - column ``a`` only
     - the same beat
   * - otherwise
     - columns ``a`` and ``b``
     - the first beat

With ``v_nbr = Vc(tx-1, ty)`` the neighbour's block lies one tile column to
the right of the left tile's own block at the same rows, so its column
``a`` is the left tile's column ``b`` whenever that block spans two columns.
Every beat row fetches at least one beat, so the fill never waits on a kept
beat without read data. The request sequencer still spends one cycle on a
beat that is not fetched, which spaces the cache writes.

6 Bandwidth
===========

The read data channel carries one beat a cycle, so the read beats of a tile
bound its rate. Release 1.0 walked the frame row by row, and with every
vector differing from its neighbours' it ran at 27.95 cycles a tile for two
causes: a tile read 24.6 beats when no ``dx`` was a multiple of 4, and the
window strips, with a lead of 10 tile slots, waited in the NoC behind beats
of other streams that were needed later (``runs/11_throughput.rst``). The
walk in passes of two tile rows (section 3.1) removes the first cause, and
the request order of section 6.2 the second.

6.1 Read and write beats
------------------------

A compensation block spans two tile columns unless ``dx`` is a multiple of
4 (``bx`` a multiple of 8), where it spans one. The neighbour's block costs
4 beats when the vectors differ because its column ``a`` is kept from the
left tile's own block (section 5.3). A 64-row strip of 8 beats serves the
two tiles of a column where a 56-row strip of 7 or 8 beats served one tile,
and the luma tile above is read once a column. The table gives the beats of
a tile in the interior of a frame of two-row passes, away from the frame
edges, where clamping only saves beats.

.. list-table:: NoC beats per tile, release 1.0 and 1.1
   :header-rows: 1

   * - Stream
     - 1.0 read
     - 1.1 read
     - 1.1 write
   * - Current raw tile
     - 4
     - 4
     -
   * - Luma tile above
     - 1
     - 0.5
     -
   * - Window strip
     - 7.5
     - 4
     -
   * - Previous vectors
     - 0.125
     - 0.125
     -
   * - Compensation, ``v_self`` equals ``v_nbr``
     - 4
     - 4
     -
   * - Compensation, vectors differ, ``dx`` of ``v_self`` a multiple of 4
     - 8
     - 8
     -
   * - Compensation, vectors differ, other ``dx``
     - 12
     - 12
     -
   * - HDR tile, luma, vectors
     -
     -
     - 4 + 0.5 + 0.125
   * - Total, coherent motion
     - 16.6
     - 12.6
     - 4.6
   * - Total, differing vectors, aligned ``dx``
     - 20.6
     - 16.6
     - 4.6
   * - Total, differing vectors, other ``dx``
     - 24.6
     - 20.6
     - 4.6

A pass writes the two luma tiles of a column as one beat, so the writes
fall from 5.1 to 4.6 beats a tile. The worst case, every vector differing
from its left and upper neighbours' and no ``dx`` a multiple of 4, reads
20.6 beats a tile, so the read channel alone allows 20.6 cycles a tile
against the target of 24.

6.2 Request order and leads
---------------------------

The read master issues its requests in the order of the tile slot that
first uses their data, and none more than 12 tile slots ahead of the
estimator. The key of a request is the walk index of that tile:

.. list-table:: Read streams and their keys
   :header-rows: 1

   * - Stream
     - Key
     - Issued
   * - Current raw tile
     - the tile's own walk index
     - key below the estimator's started tiles plus 12
   * - Luma tile above
     - the upper tile of its column
     - the same, and after the write response of that luma beat
   * - Previous vectors, group ``b`` of pass ``p``
     - the upper tile of column ``max(8b-1, 0)`` of pass ``p``
     - the same
   * - Compensation
     - a tile already estimated
     - ahead of the three streams above
   * - Window strip ``s`` of pass ``p``
     - the upper tile of column ``s-12`` of pass ``p``, counted back into
       pass ``p-1`` for ``s < 12``
     - key below the started tiles plus 12 and its slot free, ahead of
       every other stream

The compensation requests belong to estimated tiles, whose keys are lower
than those of every raw, above and vector request still waiting, so
issuing them first keeps the order. Among the other three the lowest key
goes first, and equal keys go in the order vectors, above, raw. A stream
that its own credit holds (raw tiles 16 ahead of the luma FIFO or 32 ahead
of the compensator, 16 luma tiles above outstanding or queued) does not
hold back the others, so after a long stall a vector group can go out
ahead of raw tiles with lower keys.

The first column of a pass needs 13 strips, 104 beats. Keyed to that
column they would go out together and hold the read channel for some 100
cycles, as the store writes a beat every two cycles. Their keys therefore
count back from column 0 into the pass before, so they go out one a column
over its last 12 columns, and strip ``s`` keeps its running order. Where
the frame is narrow the slots of the next pass's strips free early: strip
``S`` reuses the slot of ``S-32``, at ``W = 24`` a strip of the pass before
last. Requested as soon as their slots were free, the strips of a pass
left together at its start, 104 beats ahead of the tiles needed next, and
the incoherent frame ran at 25.30 cycles a tile (``runs/17_pass_order.rst``).
The key holds them to one a column. Strict QoS priority for every strip was
weighed in release 1.0 and not taken: the raw tiles then waited instead.

A NoC that returns bursts in issue order, as the testbench's model does,
then never holds a beat behind one that is needed later. The integration
notes state this as an assumption on the NoC. The leads that result are:

.. list-table:: Lead of each read stream over its use
   :header-rows: 1

   * - Stream
     - Tile slots
     - Cycles at 20 a slot
     - Set by
   * - Current raw tile
     - 12
     - 240
     - lookahead (luma FIFO of 16, merge input buffer of 32)
   * - Luma tile above
     - 12
     - 240
     - lookahead (queue of 16 columns in vector macro 3)
   * - Previous vectors
     - 12
     - 240
     - lookahead
   * - Window strip
     - 12
     - 240
     - 32 strip slots (section 5.1)
   * - Compensation
     - up to 32 blocks
     - 16 tiles with differing vectors
     - descriptor queue of the fill

Every lead covers the round trip of 200 cycles and the 8 beats of a strip
when the block runs at its slot. When the read channel is full the block
slows, and a lead in slots then grows in cycles by the same factor.

6.3 Single-port buffers
-----------------------

The accesses a tile makes on each single-port buffer are below. The window
macros have a read and a write port, and the estimator's 16 issue cycles
and the strips' 8 write cycles a tile use them separately.

.. list-table:: Accesses a tile on the single-port buffers
   :header-rows: 1

   * - Buffer
     - Coherent
     - Differing, aligned ``dx``
     - Differing, other ``dx``
   * - Cache (256 bits)
     - 4 writes, 8 reads
     - 8 writes, 8 reads
     - 8 writes, 8 reads
   * - Merge input (128 bits)
     - 8 writes, 8 reads
     - 8 writes, 8 reads
     - 8 writes, 8 reads
   * - Merge output (128 bits)
     - 8 writes, 8 reads
     - 8 writes, 8 reads
     - 8 writes, 8 reads
   * - Previous vector macro, most used
     - 2 reads, 0.25 writes
     - the same
     - the same
   * - Current vector macro 3 (rows and queue above)
     - 2 reads, 0.125 writes, 0.5 and 0.5 for the queue
     - the same
     - the same

Beat rows that take a kept beat complete on one beat, so cache writes can
come in consecutive cycles. At the full read rate the compensator alone
runs at up to 17 cycles a tile, and the merge at 16.

6.4 Slot and tile rate
----------------------

The slot of release 1.0 was 24 cycles with 8 idle, so the block never ran
faster than 24 and every NoC stall showed in the tile rate. The coherent
workload measured 23.97 against the target of 24. The 11-cycle loop allows
a slot of 16 cycles at 32 lanes, S0, U1 and U0 back to back and the next
tile's five independent candidates in the 10 cycles after U0. The slot is
set to 20 cycles (section 7): the compensator at 17 and the merge and the
single-port buffers at 16 fit with three cycles to spare, the estimator's
candidate fetch for the next tile fits in cycles 10 to 16, and the block
makes up a stall by running faster than 24 after it. Coherent motion then
runs at the slot, 20 cycles, a margin of 4 cycles (17%) on the target. In
the worst case the read channel bounds the rate at 20.6 cycles plus the
stalls that queueing at full load adds.

Run 22 measured what those stalls are and how the rate depends on the NoC.
In the worst case the read data channel is busy in every cycle. In release
1.1 it carried 20.7 beats a tile and waited 3.1 cycles with ``RREADY``
low, 2 of them behind raw beats: the merge input skid and the luma
extraction's queue of quad sums held two beats each and took one every
other cycle, so both refused the third and fourth beats of every raw
burst. Both now hold four beats, a whole raw burst, so a tile's raw burst
lands at one beat a cycle and does not hold the read channel. The channel
then waits 1.0 cycle a tile, nearly all behind window strip beats, and the
worst case runs at 21.47 cycles a tile at a round trip of 200 cycles
(23.67 before) and at 21.5 to 21.9 from 100 to 200 cycles. The 12-slot
lead of section 6.2 covers a round trip of up to 200 cycles, and beyond
that the rate rises by 1/14 (coherent) to 1/12 (worst case) cycle a tile
for each cycle. The worst case then meets 24 cycles a tile up to a round
trip of 250 cycles with bursts in issue order or reordered, and 28.6 up to
310. A latency that varies by +/-50% lowers these limits to means of about
165 and 210 cycles. With reordering as well, the worst case meets 24 on
the mean over the seeds only up to about 118 cycles, and 28.6 up to 220.
The raw tiles then come late, because the channel idles while reads are
outstanding and raw bursts returned back to back find the skid and the
queue still partly full. The integration notes, section 8.6, give the
figures as the block's requirement on the NoC.

A one-row last pass (``H`` odd) reads one tile a column, so its strips lead
by 6 tile slots where the 32 slots bind (wide frames) and by the 12-tile
lookahead where they free early (narrow frames). With 6 slots it runs at
the round trip's pace, about (R + 22) / 6 cycles a tile for a round trip
of R cycles, and at up to 38 at 200 cycles (36.97 at most in testbench
probes on frames up to 960 tiles wide). At ``W = 960`` this adds some
15,600 cycles, 17.5 us, to a frame. The bench run
``oddrows`` (48 x 5) measures 26.5 cycles a tile for its last row against
20.6 for the pass before (``runs/17_pass_order.rst``). An 8K frame has 540
tile rows and no such pass.

7 Motion estimator schedule
===========================

A candidate takes 64 / LANES = 2 issue cycles (rows 0 to 3, then 4 to 7).
Only S0 and U1 depend on the tile before. In steady state the slot of tile
``t`` is:

.. list-table:: Slot of 20 cycles
   :header-rows: 1

   * - Cycles
     - Issue
   * - 0 to 9
     - S1, S2, T0, T1, T2 of tile ``t``
   * - 10 to 11
     - S0 of tile ``t``
   * - 12 to 13
     - U1 of tile ``t``
   * - 14 to 17
     - idle
   * - 18 to 19
     - U0 of tile ``t``

The last issue of tile ``t`` is in cycle 19 and S0 of tile ``t+1`` issues
in its cycle 10, 11 cycles later. The readiness of tile
``t+1`` is checked before U0 of tile ``t`` issues, so a stall falls before
that issue and the loop stays at 11 cycles. The pipeline from issue to the
forwarded best vector is:

.. list-table:: Estimator loop
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - issue, window addresses registered
   * - 1
     - window read, data registered
   * - 2 to 3
     - select, row steering then sample shift
   * - 4
     - absolute differences
   * - 5 to 6
     - adder tree
   * - 7
     - add the halves and the penalty
   * - 8
     - compare, best vector registered
   * - 9
     - forward to candidate generation
   * - 10
     - candidate address computed
   * - 11
     - issue of the next tile's left candidate

An assertion in ``hdr_me`` checks that every tile with a successor in the
same frame has its successor's S0 issued at most 11 cycles after its own
last issue.

A tile starts when its current luma tile, its luma tile above (an upper
tile with ``ty > 0``), strip ``min(tx+12, W-1)`` of its pass and vector
group ``min(tx+1, W-1) >> 3`` of its pass (section 5.2) have landed, when
its candidates have been fetched from the vector store, and when the vector
write-back and the compensator's vector queue have room.

The S0 of every tile is the best vector just compared. A lower tile takes
S2 and S1 from the tiles two and three back, from two registers shifted at
each compare: the candidates of tile ``t`` are fetched in cycles 13 to 16 of
tile ``t-1``, after that tile's first candidate has entered the compare
stage, so the compare register itself no longer holds tile ``t-2``. An upper
tile takes S1 and S2 from the current-frame row above in the vector store.
An assertion checks that every tile's result arrives in its successor's S0
cycle, on which these registers rely.

8 Clocks, resets and test
=========================

``clk_ctrl`` is ``clk`` through a clock gate whose enable is
``ctrl_phase | test_mode``. ``ctrl_phase`` is high in the core cycle just
before each rising edge of the fabric clock, and reaches the gate without a
register, so ``clk_ctrl`` rises with the fabric clock. The two clocks are
synchronous and paths between them are timed at the core period.

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain.
Each is asserted asynchronously and released through a two-flop synchronizer
in its own domain. All other flops reset synchronously. Every unit has clock
gates (wrapper ``hdr_cg``), whose test enable is ``scan_en`` and which open
while their domain is in reset. In test mode the synchronizers are bypassed
and the reset pins drive the domains directly.

The fetch unit stops a frame on the control reset, and it reads the reset
in every core cycle in its grants and state moves. It therefore takes the
control reset only through a second two-flop synchronizer, on ``clk``
(wrapper ``hdr_sync``), which asserts 2 to 3 core cycles after the pin and
releases 2 core cycles after the control domain. The register block samples
the core reset in one flop, and every decision of a control cycle reads
that flop. ``done_toggle``, ``tiles_done`` and ``frame_cycles``, which the
register block reads from the core, keep their values through either
reset alone and are cleared by both together, so a core reset can never
reach the register block through them before the reset itself. The
stretch of ``err_pulse`` has no reset, so a pulse that has started still
reaches the register block.

.. list-table:: Reset minimum lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Counted
   * - ``rst_n``
     - 4 ``clk`` cycles
     - synchronizer assertion, gate latch, one edge for every flop, margin
   * - ``ctrl_rst_n``
     - 4 ``clk_ctrl`` cycles (8 ``clk`` cycles)
     - the same, in control cycles

While a domain is in reset its port drives every VALID and READY low (the
synchronized reset gates them combinationally, so this holds from the
asserting edge).

Scan is full, with 16 chains whose lengths lie within 5%. Flops are swapped
for scan flops after the floorplan and stitched by location after global
placement. ``scan_out`` is tied low in the RTL.

A scan test runs with ``test_mode`` high at the shift clock of 100 MHz.
It alternates shift cycles, with ``scan_en`` high, and capture cycles, with
``scan_en`` low, in which every flop takes its functional input and the
unit clock gates follow their enables. The control clock gate stays open
through ``test_mode``, so ``clk_ctrl`` rises with every ``clk`` edge and a
path between the two clocks is captured one shift period after its
launch.

9 Unit interfaces
=================

Every stream between units is in walk order. All core units take ``clk``,
``rst`` (active high, synchronous: the core reset or the flush after a
stopped frame) and ``scan_en``. Fetch holds the
frame's copy of the configuration on ``cfg_*`` outputs from ``frame_start``
until the next one. A handshake moves data in a cycle with ``valid`` and
``ready`` both high.

.. list-table:: Streams between units
   :header-rows: 1

   * - From, to
     - Signals
     - Unit of transfer
   * - fetch to luma and merge
     - ``raw_valid``, ``raw_data[255:0]``, ``raw_ready`` (luma and merge)
     - one raw beat, 4 a tile
   * - luma to me
     - ``luma_valid``, ``luma_data[127:0]``, ``luma_ready``
     - one luma tile
   * - luma to fetch
     - ``lwb_valid``, ``lwb_data[127:0]``, ``lwb_ready``; ``luma_free``
       pulse when a FIFO entry has been taken by both readers
     - one luma tile (FIFO of 16)
   * - fetch to me, luma above
     - ``above_valid``, ``above_data[127:0]``, ``above_ready``;
       ``above_pop`` pulse from me
     - luma tile ``(tx, ty-1)`` for every upper tile with ``ty > 0``
       (queue of 16)
   * - fetch to me, window
     - ``win_valid``, ``win_data[255:0]``, ``win_strip[4:0]`` (S mod 32),
       ``win_trow[3:0]`` (window luma tile row of bytes 0 to 15, even, 0 to
       14), ``win_last``, ``win_ready``; ``win_free`` pulse from me for each
       released strip
     - one luma beat (two luma tiles of one strip)
   * - fetch to me, previous vectors
     - ``pvec_valid``, ``pvec_data[255:0]``, ``pvec_macro[1:0]`` (row mod
       3), ``pvec_beat[6:0]`` (words ``2b`` and ``2b+1``), ``pvec_last``
       (last beat of a group), ``pvec_ready``; ``me_tiles[19:0]`` (tiles
       started in the frame) from me
     - 8 vectors of one row
   * - me to fetch
     - ``vwb_valid``, ``vwb_data[31:0]``, ``vwb_ready``
     - one vector word
   * - me to comp
     - ``mv_valid``, ``mv_self[15:0]``, ``mv_nbr[15:0]`` (``{dy, dx}``),
       ``mv_ready``
     - the two vectors of a tile
   * - comp to fetch
     - ``creq_valid``, ``creq_addr[39:0]``, ``creq_ready``
     - one single-beat read
   * - fetch to comp
     - ``cdat_valid``, ``cdat_data[255:0]``, ``cdat_ready``
     - one beat, in request order
   * - comp to merge
     - ``cur_rd_valid``, ``cur_rd_addr[7:0]``, ``cur_rd_ready``; merge
       returns ``cur_rd_data[127:0]`` with ``cur_rd_data_valid`` two cycles
       after a handshake; ``cur_free`` pulse from comp to fetch per tile
     - one row of the current tile
   * - comp to merge
     - ``px_valid``, ``px_cur[47:0]``, ``px_syn[47:0]``, ``px_ready``
     - 4 samples (sample ``n`` in bits ``12n +: 12``), 16 a tile in raster
       order
   * - merge to fetch
     - ``hwb_valid``, ``hwb_data[255:0]``, ``hwb_ready``
     - one HDR beat, 4 a tile

.. list-table:: Control between registers and core
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cfg_*`` (live register values)
     - regs to fetch
     - copied by fetch at frame start
   * - ``start_toggle``
     - regs to fetch
     - toggles on an accepted START
   * - ``core_busy``
     - fetch to regs
     - a frame runs or drains
   * - ``done_toggle``
     - fetch to regs
     - toggles when a frame has completed
   * - ``err_pulse``
     - fetch to regs
     - high for at least two core cycles on each AXI error response
   * - ``tiles_done[19:0]``, ``frame_cycles[31:0]``
     - fetch to regs
     - counters of the running or last frame
   * - ``core_rst``, ``ctrl_rst``
     - clkrst to all
     - synchronized resets, active high
   * - ``ctrl_rst_core``
     - clkrst to fetch
     - the control reset synchronized to ``clk``, active high

10 Verification
===============

The reference model reads the input buffers and the registers of a frame
and writes the expected output buffers. The testbench loads the inputs into
its NoC memory model, runs the frame and compares every output byte. Its
workload run streams coherent motion with a 200-cycle read round trip and
prints ``FIGURE tile_cycles``, the mean cycles a tile in steady state, and
its incoherent run prints ``FIGURE tile_cycles_incoherent``.

The tile rate is measured over a set of whole passes of two tile rows, so
that the costs at a pass change enter once a pass, and the measure holds for
any walk order. The testbench records the AW handshake of every HDR tile
burst and takes the tile from its address. The rate is the number of cycles
from the handshake of the last tile written before the set to that of the
last tile of the set, divided by the number of tiles in the set. The AW
handshake is used, as in release 1.0, because a burst's W beats may come
before its AW. The run fails when the tiles of the set are not written as
one unbroken run, when a tile of the set is missing or written twice, or
when the frame has too few rows. A self-test of synthetic write logs checks
each of these refusals in both runs. The measured sets are given below.

.. list-table:: Measured tile rows
   :header-rows: 1

   * - Run
     - Frame
     - Passes
     - Tile rows
     - The run fails above
   * - workload
     - 48 x 4
     - 1
     - 2 and 3
     - 24 cycles
   * - incoherent
     - 24 x 20
     - 4 to 6
     - 8 to 13
     - 28.6 cycles (8K60)

In the incoherent frame every tile's vector differs from its left and upper
neighbours' and no ``dx`` is a multiple of 4, so every tile reads two
blocks of two tile columns (``tests/cases/README.rst``). Its measured passes
are those whose search window, luma rows ``8p-32`` to ``8p+31`` of pass
``p`` in the walk of release 1.1, lies inside the frame, so that every
window strip is read at its full height. The windows of these rows in the
row order of release 1.0 (tile rows ``ty-7`` to ``ty+6``) lie inside the
frame as well. The frame needs at least three such passes, and the run
fails with fewer. The interval between single tiles varies by up to about
30 cycles, because window strips released at a row end take the read
channel ahead of compensation reads for a while.

The NoC model returns read bursts in issue order after a fixed round trip
of 200 cycles unless a run sets otherwise. The settings below change its
read side only, and ``make noc-sweep`` uses them to measure both runs
against the round trip (integration notes, section 8.6).

.. list-table:: NoC model settings
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - ``+noc_round_trip=N``
     - 200
     - mean read round trip in core cycles
   * - ``+noc_spread=P``
     - 0
     - each burst's round trip drawn uniformly from the mean +/-P%
   * - ``+noc_reorder=1``
     - 0
     - the next burst drawn uniformly among the oldest ready burst of each
       ID, so bursts of different IDs leave issue order
   * - ``+noc_seed=S``
     - a fixed start
     - seed of the spread and reorder draws, apart from the other random
       settings

Every case frame fits the NoC model's stored window of 256 KB, which no
frame of the product's size does (an 8K raw frame alone takes 63 MB). The
model therefore also serves the memory beyond the window. A read there
returns, for each 32-bit word, the low half of the splitmix64 finalizer of
the word's byte address, unless the beat has been written, and a write is
kept by beat address with a count. ``tests/gen_frame8k.py`` computes the
same inputs with numpy and runs the reference model on them. The product
frame of ``tests/cases/frame8k`` is 960 x 540 tiles with its buffers
around address bit 39, the highest that the base registers hold, so that
the raw frame crosses 2^39 at tile 16,384 and the HDR frame a 64 MB
boundary at tile 8,192.

The bench has twelve runs, which is all that the sign-off command takes,
so ``reset_core`` carries the product frames after its own checks. It
programs three frames of 960 tiles in width and stops the first two
part-way: the read channel is held once the frame has gone far enough,
the writes of the tiles in flight complete, and a core reset ends the
frame (ABORT, irq). A
frame of 540 rows has 258,240 luma reads of the tile above, so a total
that lost bit 14 would stop the reads only at 241,856, at 93% of the
frame. The second frame is therefore 38 rows high: its total of 17,280 has
bit 14 set, and without it the reads would stop at the 896th, in the
second pass. The third frame, of three rows, runs to its end, so that a
last pass of one row is walked at the full width. The frames are given
below with the figures of ``runs/23_product_frame.rst``.

.. list-table:: Product-size frames of the reset_core run
   :header-rows: 1

   * - Frame
     - Stopped after
     - Tiles done
     - Cycles to the stop
     - Checked against the reference model
   * - 960 x 540
     - 16,400 luma reads of the tile above
     - 34,707 (18 passes)
     - 727,300 (20.96 a tile)
     - every output beat of the first pass (8,880)
   * - 960 x 38
     - 5,760 tiles
     - 5,780 (3 passes)
     - 120,068 (20.77 a tile)
     - none
   * - 960 x 3
     - its end (DONE)
     - 2,880
     - 74,833 (25.98 a tile)
     - none

For every frame the run checks that every HDR beat of the tiles done,
every luma beat and every vector beat that the walk had reached is written
exactly once at its address, that the luma beats cover the tiles done and
the vector beats every group whose tiles are all done, that nothing else
beyond the window is written, and that TILES equals the tiles done. Every
written luma beat is compared with the luma of the generated raw frame,
and every written vector must lie within the search range and carry the
SAD of its own support and match on the generated planes. The NoC checker
holds every request to its address and order as in the other runs.

The run does not compare HDR data beyond the first pass of the 540-row
frame, nor in the other two, and beyond that pass it checks the SAD of
the chosen vector but not that it is the best candidate. The exact
compensation reads are checked only in the case frames. Only the 3-row
frame reaches its end, so CYCLES and the last passes of a tall frame are
left to the whole frame below.

The ``reset_core`` run also asserts the core reset once while BREADY is
high, and the ``latency`` run holds AWREADY and then ARREADY low for 300
cycles each in mid-frame. The ``phase`` run asserts the control reset
while ``test_mode`` is high, with the register SEED written beforehand,
and releases it long enough before ``test_mode`` falls that the
synchronizer has released too. SEED must then read its reset value, which
only the direct path of the reset pin in test mode can have given it.

A whole 960 x 540 frame runs on the RTL once a release, as the project's
own check ``make own-frame8k``: about 10.9 million cycles in the
simulator and some minutes of the reference model. It requires DONE with
irq and TILES of 518,400, every read stream complete, every output beat
written once at its address and nothing else, and every output beat
(2,073,600 HDR, 259,200 luma and 64,800 vector beats) equal to the
reference model's, compared by a 32-bit digest of each beat. It prints the
frame's cycles and tile rate and fails on any difference. In
``runs/23_product_frame.rst`` the frame took 10,880,016 cycles, 20.99 a
tile, and all 2,397,600 beats matched.

10.1 Unit testbenches
---------------------

The merge, compensator and estimator unit testbenches
(``tests/unit/NAME/run.sh``) check every one of the 29 macro clock pins
against the accesses that the unit's port handshakes call for, not
against the enable that the RTL computes, so a fault in the enable cannot
change both sides. A pulse counts as a read or a write by the macro's own
write enable at the edge. Where a handshake fixes the cycle of an access,
the bench requires the pulse in exactly that cycle. Where the unit
chooses the cycle, the bench counts the pulses against the accesses and
bounds them, and the totals are compared at the end. Every pin must stay
still while the unit is drained. The checks are given below.

.. list-table:: Macro clock checks of the unit testbenches
   :header-rows: 1

   * - Unit
     - Macros
     - Access
     - Check
     - When
   * - Merge
     - input buffer, 2 x 256x64
     - write
     - exact cycle
     - one row a cycle from the cycle after a raw beat is taken, until both rows of every taken beat are written
   * - Merge
     - input buffer
     - read
     - exact cycle
     - in the cycle of the current-row request handshake, never in a write cycle
   * - Merge
     - output buffer, 2 x 256x64
     - write
     - exact cycle
     - six cycles after the second pixel group of each pair, after the six-stage blend
   * - Merge
     - output buffer
     - read
     - counted
     - reads ahead into two beat registers when the port and a register are free, only rows already written and at most two beats ahead of the write-back
   * - Compensator
     - cache, 4 x 256x64
     - write
     - exact cycle
     - the cycle after the beat that completes a row, which takes one or two beats
   * - Compensator
     - cache
     - read
     - counted
     - fetches up to two groups ahead when the fill leaves the port free, only rows already written and within three groups
   * - Estimator
     - window files, 8 write clocks
     - write
     - exact cycle
     - from the cycle after a beat is taken, two cycles a beat in beat order, on the four files of the strip's parity
   * - Estimator
     - window files, 8 read clocks
     - read
     - counted
     - 16 a tile on the slot schedule, and when a tile starts is the estimator's choice
   * - Estimator
     - previous-row vector macros, 3 x 256x128
     - write
     - exact cycle
     - low word in the handshake cycle, high word in the first later cycle without a read of the same macro
   * - Estimator
     - previous-row vector macros
     - read
     - counted
     - three a tile across the three macros, the candidate fetch on the slot schedule
   * - Estimator
     - macro 19, current row and queue of tiles above
     - write of a tile above
     - exact cycle
     - in the cycle of its handshake
   * - Estimator
     - macros 19 and 20
     - write of a row word
     - counted
     - after a lower tile (column mod 4 = 3), then waiting for candidate reads, so no handshake fixes the cycle
   * - Estimator
     - macros 19 and 20
     - read
     - counted
     - the candidate fetch twice an upper tile, and macro 19 also reads each queued tile above when the slot and the port are free

``make ci-unit``, part of ``make ci``, runs the three testbenches on
``rtl/``, and ``make mutant-unit`` on every patch that names a bench:
the caught mutant survivors of ``tests/mutants`` and six deliberate
faults in ``tests/unit/faults``. Each fault delays one macro clock enable
by a cycle. It passes the counted checks of release 1.5's testbenches
and fails the exact-cycle checks, which shows each of those checks
failing once.

11 Size
=======

The first synthesis at ``LANES`` = 32 gave the cell counts below, against
the plan's estimates. Every unit and macro is at full size. The store
bounds ``LANES`` at 32, and a smaller ``LANES`` would miss the 24-cycle
slot (section 11.1), so the planned size is corrected to the measured one
and no logic is added or removed to reach a figure.

.. list-table:: Synthesized cells by unit (SS, LVT and SLVT)
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesized
     - Main cause of the difference
   * - ``hdr_me``
     - 22,000
     - 23,199
     -
   * - ``hdr_fetch``
     - 9,000
     - 11,794
     - pin register stages and the HDR write queue
   * - ``hdr_comp``
     - 7,000
     - 9,825
     - four 12x16 scale products, aligned fill
   * - ``hdr_merge``
     - 6,000
     - 9,277
     - gain and weight products at 4 pixels a cycle
   * - ``hdr_luma``
     - 3,000
     - 6,342
     - the 16-tile FIFO (2,048 flops) and its two read ports
   * - ``hdr_regs``
     - 2,000
     - 2,553
     -
   * - ``hdr_clkrst`` and top
     - 50
     - 140
     -
   * - Total
     - 49,000
     - 63,130
     - 17,795 flops

The tree, the hold buffers at the macro inputs, the port buffers and
repair bring the placed standard cells to about 80,000. The table gives the
frozen RTL. The compensator's kept beats and its deeper descriptor queue,
added after the freeze (section 16), bring synthesis to 66,194 cells with
19,152 flops.

11.1 Lane count
---------------

One cycle reads four window rows at the position of one vector (section
5.1), so the lanes serve one candidate a cycle, and a candidate issues in
consecutive cycles as in section 7. A candidate of 64 samples then takes
``ceil(64 / LANES)`` issue cycles: 2 at 32 lanes, and 3 at 24 lanes (rows 0
to 2, 3 to 5, then 6 and 7). Only S0 and U1 need the vector of the tile
before, and S0 issues 11 cycles after that tile's last issue, because the
estimator loop of section 7 takes exactly that long and may take no longer.
The 10 cycles between can hold only whole candidates that do not depend on
that vector, and the remaining candidates issue from S0 on. At 32 lanes
five candidates fill the 10 cycles, and a tile needs 10 + 3 x 2 = 16
cycles. At 24 lanes three candidates fill 9 of them and one cycle stays
idle, so a tile needs 10 + 5 x 3 = 25 cycles, one over the slot. Every
``LANES`` from 24 to 31 gives the same 3 cycles a candidate and the same
25. Both lane counts are compared below.

.. list-table:: Tile slot by lane count (core cycles)
   :header-rows: 1

   * - Figure
     - 32 lanes
     - 24 lanes
   * - SAD work a tile, 512 / ``LANES``
     - 16
     - 21.3
   * - Issue cycles a candidate, ``ceil(64 / LANES)``
     - 2
     - 3
   * - Issue cycles a tile, eight candidates
     - 16
     - 24
   * - Candidates in the 10 cycles before S0
     - 5, filling 10 cycles
     - 3, filling 9 cycles
   * - Idle cycles forced by the loop
     - 0
     - 1
   * - Shortest tile slot
     - 16
     - 25
   * - Against the 24-cycle slot
     - 8 spare (cycles 14 to 21 of section 7)
     - 1 over

12 Floorplan
============

The outline is sized from the synthesized area at 52% starting
utilization and 1.25:1. Cells take 10,106 um2 and the macros 14,888 um2,
so the core needs 48,065 um2. The die height is stepped in 1.08 um, which
keeps the width on the site grid, and the step nearest 52% gives:

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 249.75 x 199.80 um (1.25:1)
   * - Core
     - 245.43 x 195.48 um, 2.16 um inside the die
   * - Starting utilization
     - 52.5% (cells, macros and taps)

The macros are placed from the data flow. The eight 256x64 buffers stand
in one row 20 um below the north edge, under the NoC pins, with the two
cache pairs at the centre and the merge pairs to the east. The pairs face
each other across a 12 um channel that holds their pin logic and hold
buffers. The five vector macros stand in a row flush with the south edge
at the east, one facing west and two facing pairs. The eight window
register files form two facing pairs of two-high columns in the west half,
14 um above the south edge, with the select and SAD lanes in their 24 um
channels. The registers sit on the west edge beside their pins, and the
clock gate and the reset synchronizers in the southwest corner beside the
clock pin. NoC pins are on the north edge. AXI4-Lite, interrupt, scan,
resets and ``ctrl_phase`` are on the west edge, and ``clk`` is at its south
end. This section gives the outline of releases 1.0 to 1.5, and section
19 the slot of release 1.6.

The three product rules are applied over the installed kit at build time
by ``flow/tech_rules.tcl``. Clock nets above the leaf level route on M6
and M7 only. Cells with more than four signal pins get one site of padding
on each side in every legalization. Every fifth M7 track, counted from the
first, carries a routing obstruction across the block, and the power via
stacks stand between those tracks.

12.1 Spare cells
----------------

A change after tape-out that touches only metal and via layers needs
cells already on the base layers. ``flow/spares.tcl`` places them after
global placement and before the chains are stitched, fixes them, and
records each one in ``build/place/spares.txt``. A group's contents are
taken from the design's own mix, all LVT:

.. list-table:: Spare group
   :header-rows: 1

   * - Kind
     - Cells
   * - Inverters
     - ``INVx1`` (2), ``INVx2``
   * - Buffers
     - ``BUFx2``, ``BUFx4``
   * - Gates
     - ``NAND2x1`` (2), ``NOR2x1`` (2), ``AOI21x1``, ``OAI21x1``,
       ``XOR2x1``
   * - 2:1 select
     - ``AO22x1``, with a group inverter for the select (the kit has no
       multiplexer)
   * - Hold delay
     - ``HB1xp67``, ``HB2xp67``, ``HB4xp67``
   * - Scan flops
     - ``SDFHx1`` (2), the kind of the scan swap
   * - Ties
     - ``TIELOx1``, ``TIEHIx1``

Every site must lie within 20 um of a group centre, so the grid pitch is
at most 20 x 1.414 = 28.3 um: 9 columns of 27.3 um and 7 lines of 27.9 um
over the core. A grid point on a macro or its 2 um halo moves to the
nearest site outside, points closer than half a pitch merge, and a group
is added wherever a site is still beyond reach, which the channels
between facing macros need. A group takes two rows, about 5 um wide, so
that it fits a 12 um macro channel, with two free sites between its
cells for the padding of technology rule 2. Along the pin edge of every
macro, just outside its halo where the hold buffers of its inputs go, a
cluster of ``HB1xp67``, ``HB2xp67`` and ``HB4xp67`` with its own tie
stands every 20 um or less, because a fix into a macro input needs 25 to
30 ps of hold at FF.

Every input of a spare, and the D pin of a spare flop, is tied low by its
group's ``TIELOx1``, so a single via cut frees it, and every output is
open. Up to release 1.5 each spare flop takes its clock net from the
nearest design flop, the second flop of a group from the nearest flop on
another clock net within 20 um, so that a group offers two leaves of the
tree. The slot gives each spare flop an ungated clock of a planned
domain instead (section 19.8). The flops
are stitched into the chains with the rest, with scan enable on
``scan_en``, so a flop that a later change uses is already scanned and
clocked. The combinational spares, the ties and the tie nets are
``dont_touch`` from placement on. The flops become ``dont_touch`` once
the clock tree is built, because the tree builder stops at a
``dont_touch`` sink. The own check ``own-spares`` holds the final layout
to the record and fails on any spare moved, resized, removed or
disconnected.

13 Clocking
===========

The tree is built from the ``clk`` pin in the southwest corner with its
upper levels on M6 and M7. The macro clock pins stay on the tree and are
balanced with the registers: hung on the nearest leaf afterwards, a window
macro was clocked at 850 ps and needed 11,497 hold buffers.
``clk_ctrl`` leaves the gate in ``hdr_clkrst`` and has its own small tree.
Insertion delay must stay within 350 ps to core registers and 420 ps to
control registers, with skew within 80 ps, at every corner.

Every gated branch hangs below a clock gate, so the deepest paths of the
tree run through one. The layout replaces the RTL's ICGx1 RVT gates with
ICGx4 SLVT before the tree is built, which drive their registers through
one buffer level, and the tree's buffers are SLVT as well. SLVT cells
switch faster than LVT at the same drive. With LVT buffers and gates the
latest register came 350.2 ps after the pin at SS with the 5% derate on
the sign-off parasitics (run 19). With SLVT it comes at about 279 ps (run
20), and SLVT makes up 3.0% of the placed logic cells against the 35%
limit. A clock net whose loads are only clock gates and buffers is a
trunk by the technology rule and is routed on M6 and M7, beyond pin access.

From release 1.4 every macro clock pin sits behind a gate of its own in
the macro's wrapper (section 17), so the tree builder sees the macro pins
at the leaf level behind their gates, like gated registers. The own clock
check counts the 29 macro clock pins as sinks of ``clk`` in both modes.
Against the registers, the window files' read clock arrives no later
than in release 1.3 (run 36). Release 1.5 gives the read clocks no
offset of their own (section 18.3).

14 Power grid
=============

Cells draw from M1 rails with M2 followpins. The straps are on M8 and M9
only, and via stacks from M2 and from the macros' M4 supply pins reach M8
between the reserved M7 tracks, so M3 to M7 carry no power straps. VDD
and VSS bumps each lie on a 50 um array, offset by 25 um, and feed the M9
straps under their pads. The static drop limit is 3% of 0.63 V per rail,
with the macros counted at 4 mW per 256x128, 2.5 mW per 256x64 and
1.5 mW per 128x64, 52 mW in all. The bump arrays of the slot are
given in section 19.5.

15 Timing budgets
=================

The period is 1,122 ps in the 891 MHz grade, and section 18.2 gives the
budgets of the 1 GHz grade. Setup uncertainty takes 34 ps, and 5% OCV applies
to cells and nets, 10% to the typical-only macros. The NoC ports are
registered at the pins, so an input arriving 500 ps after the edge leaves
588 ps for the port buffer, the wire to the pin register and its setup,
and an output leaves the same for clock-to-output and wire. The register
port runs at 2,244 ps with 1,100 ps outside, so its flops have 1,110 ps
for the inside path. Registers on port paths lie within 30 ps of the mean
clock arrival. A macro read costs about 240 ps with its derate, so every
macro output is registered before use.

Scan shift and capture are timed in one mode at the 10 ns shift clock,
with ``test_mode`` held high and ``scan_en`` free. The test inputs, the
resets and ``scan_en`` arrive 2,000 ps after the mean clock arrival and
``scan_out`` is sampled 2,000 ps before the next edge. The functional
ports keep their functional budgets in this mode. The mode therefore
checks the scan paths, the functional paths of the capture cycle and the
paths from ``scan_en`` into the scan flops and clock gates, at SS and FF.
Register-to-register hold is the same as in the functional mode, because
the tree and the edges that capture are the same. Run 16 measured the
capture cycle at +7.01 ns of setup at SS and +13.0 ps of hold at FF on the
D pins, and +19.3 ps of hold at FF from ``scan_en`` (sign-off).

16 RTL freeze
=============

The RTL is frozen at the revision that carries this section. The outline
for the limits is the die of 249.75 x 199.80 um from section 12, fixed in
the floorplan script. After the freeze an RTL change needs a reason from a
report, a review or a failing test.

One change followed, for review finding R2-1 and the failing incoherent
run: the compensator's kept-beat reuse (section 5.3), the fill's
descriptor queue of 32 blocks and the queue of 16 luma tiles above
(section 5.2). It went through every bench run, coverage, mutation,
equivalence and a new layout in the frozen outline, where the netlist
fills 53.8% of the core at the start against 52.5% at the freeze.

Release 1.1 changed the walk order for the open incoherent tile rate and
review findings DR-11 to DR-13: passes of two tile rows (section 3.1), the
64-row window of 32 strip slots (section 5.1), the vector store by groups
(section 5.2), two sets of kept beats (section 5.3), the ordered read requests
(section 6.2) and the 20-cycle slot (section 6.4). It went through the same
regression and a new layout in the frozen outline (``runs/``).

Release 1.3 changes no file of ``rtl/``. Its register change, ERR_IRQ_EN
in CTRL bit 3 and the REVISION register at 0x058 (*hdr_recon interface*,
section 4), is made in metal and via layers on the spare cells of section
12.1, on the masks of release 1.2. The RTL and testbench changes are
patches in ``eco/r13`` that make applies to copies, so the frozen RTL
still builds the release 1.2 layout that the change starts from. The
change list, its masks and its sign-off are described in *hdr_recon
metal-only changes*, sections 4 and 5.

Release 1.4 folds metal revision 1 into ``rtl/hdr_regs.sv``, written as
an ordinary register and a read-only field of tie cells, and locks the
testbench of release 1.3. Its power changes (section 17) follow, and the
release 1.4 RTL is frozen at commit ``95b9d85``.

Release 1.5 changes no file of ``rtl/``. Its layout is built from the
RTL of ``95b9d85``, so that commit is the RTL freeze of release 1.5 as
well (section 18).

Release 1.6 changes no file of ``rtl/`` either. Both of its outlines are
built from the RTL of ``95b9d85``, and the limits of the slot's
configurations give the slot's die in place of the frozen one (section
19.2).

Release 1.7 mends the fetch unit's status across the resets, its grant
between the two vector beat assemblers and its reading of the control
reset (sections 8 and 9), in ``hdr_fetch``, ``hdr_fetch_w``,
``hdr_clkrst`` and the top, and adds the wrapper ``hdr_sync``. Its
layout in the slot is built from the RTL of ``6cc8066``, its RTL freeze.

17 Power
========

The kit's macro views charge 1.345 pJ on every edge of a macro clock pin,
whatever the enables do, and almost nothing on the other pins. With the 13
SRAMs' clock pins and the 8 window files' write and read clocks on the
free-running clock, the 29 pins took 69.5 mW of release 1.3's 144.2 mW of
workload power at TT, and an idle macro cost as much as one in use. The
sign-off adds 52 mW of fixed per-macro power to every macro, which the
design cannot recover. The standard-cell part (clock tree, registers,
combinational cells and the clock nets to the macro pins) was 19.5 mW.

Each macro clock therefore runs through a clock gate of its own on
``hdr_cg``, opened by the cycle's access. The SRAMs' gates take the chip
enable, and a window file's write and read clocks take the write and the
read enable apart. Every user of a macro already takes its read data only
in the cycle after the read, so the gate adds no stage to the 11-cycle
loop or to the tile slot. The gates take ``scan_en`` as their test enable
and open in reset. Every enable is a register output or short logic, and
each meets the gate's setup at SS with 198 ps or more to spare (run 36), so none
had to be taken a cycle earlier.

The macro clock power that remains follows the clocked-cycle duty of each
pin, 2.69 pJ a clocked cycle a pin. The window files read in about 69% of
the cycles of the testbench's workload frame and 76% of a 960 x 540 frame,
and write in 4% and 19%. The compensation caches run in 35% and 67%, the
merge buffers in 69% and 76%, and the vector macros in 2% to 7%. The
workload frame of 48 x 4 tiles spends some 15% of its cycles filling and
draining and fetches short window strips, so it implies 24.5 mW of macro
clock power, against 32.6 mW over a whole 960 x 540 frame.

Two smaller levers follow the per-instance power. The three previous-row
vector macros took write data straight from the read data channel, so
their data pins switched with every beat. The write data now rest on the
held word between writes. The sign-off counts no internal power on the
macros' data pins, so the gain is only in those nets. Of the 2,454
registers on the free-running clock, the fetch address walkers were the
largest groups, and they are gated by their load and step. Data gating of
the estimator's lanes was not taken, since its registers are already
gated and the cells would sit in the hardest path.

The target is 110 mW of workload power at TT on the sign-off's workload
run, with the standard-cell part no higher than 19.5 mW. Figures that
touch the macros rest on the kit's placeholder views. A compiled SRAM
draws far less with its enable low, so the gain these views show for a
stopped macro clock is an upper bound of the silicon gain.

18 Speed grades
===============

Release 1.5 is one layout of release 1.4's function, closed at 1 GHz and
signed off at two speed grades: 891 MHz with the locked limits
(``signoff/hdr_recon.toml``) and 1 GHz with the grade's own configuration
(``signoff/hdr_recon_1g.toml``). The SoC's higher tier clocks its NoC at
1 GHz, and the block is synchronous to the NoC, so that tier needs the
block at 1 GHz. One mask set serves both tiers, and the SoC takes one
LEF. The RTL is that of release 1.4 (section 16).

The grade's limits (``signoff/hdr_recon_1g.limits.toml``) are the locked
limits with the functional periods of ``clk`` and ``clk_ctrl`` changed and
nothing else. Its design description (``design_1g.json``) gives the
testbench the 1 GHz clock, because the workload run that the power check
reads must run at the SDC's period. Settings common to both grades stand
in ``signoff/hdr_recon_common.toml``. The functional constraints are
shared (``constraints/hdr_recon_func.sdc``), and each grade's file sets
only ``core_period``: ``constraints/hdr_recon.sdc`` 1,122 ps and
``constraints/hdr_recon_1g.sdc`` 1,000 ps. The shift constraints serve
both. A miss of the grade is listed in ``signoff/pending`` under a key
that begins ``hdr_recon_1g:``, and a miss of the project's own scripts
under a key without a colon.

18.1 Targets
------------

The targets of both grades are given below, at SS 0.63 V 100 C with 5%
OCV and hold also at FF. The external delays and the uncertainty are
absolute, because the router's and the fabric's share of a cycle and the
clock's jitter do not shrink with this block's clock.

.. list-table:: Targets of the two grades
   :header-rows: 1

   * - Item
     - 891 MHz grade
     - 1 GHz grade
   * - ``clk``, functional mode
     - 1,122 ps
     - 1,000 ps
   * - ``clk_ctrl``, functional mode
     - 2,244 ps (445.5 MHz)
     - 2,000 ps (500 MHz)
   * - ``clk``, scan shift
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 34 ps, 8 ps
     - 34 ps, 8 ps
   * - ``m_axi_*`` and ``ctrl_phase``
     - 500 ps in, 500 ps out
     - 500 ps in, 500 ps out
   * - ``s_axil_*`` and ``irq``
     - 1,100 ps in and out
     - 1,100 ps in and out
   * - Insertion delay, core and control; skew
     - 350 ps, 420 ps; 80 ps
     - 350 ps, 420 ps; 80 ps
   * - Workload power at TT, bench frame of 48 x 4 tiles
     - 110 mW
     - 110 mW
   * - Standard-cell part of that power
     - 19.5 mW
     - 21.9 mW
   * - SLVT share
     - 35% of instances
     - 35% of instances

Everything counted in cycles is the same at both grades: the tile rates,
the 20-cycle slot, the 11-cycle loop and the NoC round trip of 200 cycles
that the rates assume, which is 224 ns at 891 MHz and 200 ns at 1 GHz.
8K60 allows 28.6 cycles a tile at 891 MHz and 32.2 at 1 GHz. IR, DRC,
LVS, the technology rules, scan, spares, the outline, every pin place and
the pin order are those of release 1.4. Own checks hold the layout to a
placed utilization of at most 64% and a cell count within 3% of release
1.4's 89,960 (``own-size``).

18.2 Budgets
------------

Release 1.4 had +70.8 ps of setup at 1,122 ps, so its worst path needed
about 1,051 ps and would be 51 ps short at 1,000 ps before any work. Run
41 timed the release 1.4 layout at 1,000 ps: 101 endpoints failed, by up
to 51.2 ps, in the pixel arithmetic and on the NoC write-ready input, and
none in the window select and lanes.

The NoC ports keep their 500 ps outside the block, so an input leaves
500 - 34 = 466 ps for the port buffer, the wire to the pin register and
its setup, against 588 ps at 891 MHz, and an output the same for
clock-to-output and wire. These budgets count from the mean clock arrival
at the registers, and the port registers lie within 5% of the period of
it (50 ps at 1 GHz), so the north branch of the tree is not a lever. The
register port runs at 2,000 ps in the 1 GHz grade, and after the fabric's
1,100 ps its flops keep 900 ps, 866 ps after uncertainty. Paths between
``clk`` and ``clk_ctrl`` are timed at the core period and lose 122 ps like
the core.

A macro read costs about 240 ps with its derate at both grades, and its
data are registered before the select (section 15), so the read has a
cycle of its own. The select, the lanes and their wiring get 122 ps less
a cycle like every other register-to-register path.

Power rises with the clock, leakage aside. At 1 GHz release 1.4's
netlist would take the 52 mW of fixed macro figures, 24.55 x 1.122 = 27.6
mW on the macro clock pins, about 3.1 mW of other macro power and
leakage, and about 20.3 mW of standard cells, 103.0 mW in all, about 7 mW
under the 110 mW goal. The standard-cell goal binds at 891 MHz rather
than at 1 GHz, because leakage does not scale with the clock (review
DR-28): release 1.4's 18.14 mW leaves about 1.36 mW for upsizing, SLVT
cells and hold buffers, counted with dynamic power at 891 MHz and leakage
whole. These figures are estimates on the kit's macro views, on the
bench frame of 48 x 4 tiles. The figures measured in run 43 are given
below.

.. list-table:: Workload power of the release 1.5 layout (run 43, sign-off, estimates)
   :header-rows: 1

   * - Figure
     - 891 MHz grade
     - 1 GHz grade
   * - Workload power at TT
     - 97.84 mW
     - 103.08 mW
   * - Standard-cell part
     - 18.20 mW
     - 20.40 mW
   * - Macro clock pins
     - 24.55 mW
     - 27.54 mW

18.3 Window read clocks
-----------------------

The window files' read clocks carry no designed offset. They are
balanced with the registers, because a window file's read data are
captured in ``u_me.u_window.read_data`` before the select, so the hard
path starts at those registers and not at the macro. An earlier read
clock would give the select nothing, and its gate enable, which sits
upstream of the macro pin, would lose the same time (review DR-30).

On the final layout at the slow corner, on the flow's extraction, the
eight read clock pins see the clock 238.2 to 260.7 ps after the ``clk``
pin on the late edge. Taken as the mean of the early and late arrival,
as the registers' mean is, they arrive 9.1 to 29.8 ps before the mean of
252.3 ps, inside the registers' own spread of 222.5 to 266.8 ps. The read
gate enables keep 255.5 ps or more at 1 GHz, and every macro gate enable
56.2 ps or more, and the macro read into ``read_data`` keeps 656.4 ps or
more (run 43).

18.4 Flow
---------

The flow builds the one layout at 1 GHz: synthesis, timing-driven
placement and repair read the 1 GHz grade's constraints, and the 891 MHz
grade times the same layout. With only that change the layout closed 1
GHz at +65.1 ps of setup at SS (run 42), so no clock offset, placement
constraint or RTL change was made.

Repair at 1 GHz used SLVT on 6,757 data cells. SLVT leakage counts whole
at both grades, so the ECO stage takes SLVT data cells back to their LVT
twins, most slack first, as long as setup stays at 30 ps or more on the
flow's extraction, and keeps the SLVT clock tree. On the release layout
5,948 went back, the flow's setup fell from 59.5 to 31.3 ps, and SLVT
fell from 8.8% to 2.4% of the placed logic cells (run 43).

18.5 REVISION tie nets
----------------------

A metal-only bump of REVISION leaves a tie net without a load, and the
stage removes its wire, so every layer that the wire reaches becomes a
new mask. Routing therefore holds the four REVISION tie nets to M2 and
M3, with M1 at the pins, before the detailed route, and the range is
stored with the nets for the ECO rounds. A bump then makes M1 to M4 and
V1 to V3 new at most, since the stage routes its new connections up to
M4. ``own-spares`` fails on a tie net above M3 or without wire. On the
release layout all four stay on M1 to M3, where three reached M4 in run
42 and bit 1 reached M5 in release 1.4 (runs 37 and 43).

19 Release 1.6: the slot
========================

Release 1.6 is release 1.5's function at both grades, laid out in the
slot that the SoC's next tapeout gives the block. The slot is 10.5%
smaller than release 1.5's outline, and die area is the SoC's cost, so
the placed utilization follows from it. The RTL is that of ``95b9d85``
(section 16), and no RTL change was made. One mask set serves both
grades, and the SoC takes one LEF. Release 1.5 stays the block of the
SoC's first tapeout, and its outline stays buildable on the same flow
(section 19.2). The slot is fixed by the SoC, so if it is missed after
three different, well-founded attempts, release 1.5 stays the block of
both tapeouts, and the smallest outline reached stays in the pending list
with what limits it.

19.1 Outline
------------

The slot keeps the aspect ratio and the grids of section 12: its height
is 175 rows of 1.08 um and its width 4,375 sites. The core keeps the
2.16 um ring. The figures of both outlines are given below.

.. list-table:: Outlines
   :header-rows: 1

   * - Item
     - Release 1.5 (base)
     - Release 1.6 (slot)
   * - Die
     - 249.75 x 199.80 um, 49,900 um2
     - 236.25 x 189.00 um, 44,651 um2
   * - Core
     - 245.43 x 195.48 um, 47,977 um2
     - 231.93 x 184.68 um, 42,833 um2
   * - Macros
     - 14,887.5 um2
     - 14,887.5 um2
   * - Core left for standard cells
     - 33,089 um2
     - 27,945 um2 (15.5% less)
   * - Starting utilization of release 1.5's netlist
     - 55.9% (run 48)
     - 62.1% (run 48)
   * - Placed utilization
     - 62.56% (run 43)
     - 69.44% (run 51)

Release 1.5's 14,916 um2 of placed cells fill 53.4% of the slot's
standard-cell area against 45.1% in the base. The padding of technology
rule 2, one site on each side of 46,334 pin-dense cells, adds about
1,350 um2, so the cells and their padding fill about 58% of it. Density
rather than wire is therefore the risk. The wire shortens with the die,
and global routing of release 1.5's netlist in the slot ended without
overflow with no layer over 32% used (run 48), while the cells crowd the
macro channels, where the hold buffers of the macro pins stand.

19.2 Two outlines on one flow
-----------------------------

The make variable ``OUTLINE`` chooses the outline: ``slot``, the
default, or ``base``, which is release 1.5's. Each outline has one
settings file, ``flow/outlines/NAME.toml``, and one build folder,
``build/slot`` or ``build/base``, so the two layouts never share files.
The ``[vars]`` table of the settings file is read by make, by the layout
scripts and by the own checks. Its ``[power]`` table holds the sign-off's
bump feed points, which ``make feed-points`` writes from the power grid
script's output. Every sign-off configuration of the outline includes the
file, the metal-change ones too. A stage setting that the slot changes is
a key of this file, so that the base layout stays as it was. The keys
that differ between the outlines are given below.

.. list-table:: Settings that differ between the outlines
   :header-rows: 1

   * - Key
     - Base
     - Slot
   * - ``die_width_um``, ``die_height_um``
     - 249.75, 199.80
     - 236.25, 189.00
   * - ``pin_file``
     - ``flow/pins.csv``
     - ``flow/pins_slot.csv`` (section 19.4)
   * - ``north_band_um``, ``window_channel_um``
     - 20.0, 24.0
     - 18.0, 18.0 (section 19.3)
   * - ``scan_order``
     - ``location``
     - ``clock`` (section 19.7)
   * - ``bump_origin``
     - ``centred``
     - 18.125 44.5 (section 19.5)
   * - Guards and bounds
     - section 19.6
     - section 19.6
   * - ``spare_clock``
     - ``nearest``, with release 1.5's 105 gated spare flops listed
     - ``planned`` (section 19.8)
   * - ``base_digest``
     - ``signoff/base_digest.json``
     - ``signoff/base_digest_slot.json``
   * - ``signoff_configs``
     - ``hdr_recon.toml``, ``hdr_recon_1g.toml``
     - ``hdr_recon_c.toml``, ``hdr_recon_c1g.toml``
   * - ``eco_configs``
     - ``hdr_recon_eco15.toml``
     - ``hdr_recon_c_eco.toml``, ``hdr_recon_c1g_eco.toml``

From release 1.5's RTL the base outline rebuilds release 1.5's layout
byte for byte. Built from commits ``9618569`` and ``e87190d`` with ``make
OUTLINE=base``, its final DEF equals release 1.5's (SHA-256
``2d90a2e4...``), and the check against ``signoff/base_digest.json``, at
the path that release 1.5 gave it, passes (runs 48 and 54). A metal-only
change of the first tapeout's masks therefore starts from ``e87190d``,
since release 1.7's RTL differs. The slot's layout has its own digest,
``signoff/base_digest_slot.json``, written from the final layout of the
release in the slot, now release 1.7's (run 56).

The slot is signed off with configurations of its own, because the
locked limits hold the base outline. Their limits are the locked ones
with the die-area goal set to the slot, 44,650 to 44,652 um2, and for the
1 GHz grade also the two functional periods of section 18. They are not
locked, so that earlier releases keep building beside the lock. The
configurations of both outlines are listed below.

.. list-table:: Sign-off configurations
   :header-rows: 1

   * - Outline and grade
     - Configuration
     - Limits
     - Pending key
   * - Base, 891 MHz
     - ``signoff/hdr_recon.toml``
     - ``hdr_recon.limits.toml`` (locked)
     - ``hdr_recon:``
   * - Base, 1 GHz
     - ``signoff/hdr_recon_1g.toml``
     - ``hdr_recon_1g.limits.toml``
     - ``hdr_recon_1g:``
   * - Slot, 891 MHz
     - ``signoff/hdr_recon_c.toml``
     - ``hdr_recon_c.limits.toml``
     - ``hdr_recon_c:``
   * - Slot, 1 GHz
     - ``signoff/hdr_recon_c1g.toml``
     - ``hdr_recon_c1g.limits.toml``
     - ``hdr_recon_c1g:``

Each slot configuration also holds release 1.5's power goals of its
grade and the goal ``cell_area_um2`` at most 14,916 um2. CI's function
checks keep running the locked configuration, since the function does
not depend on the outline.

19.3 Floorplan
--------------

The slot's floorplan keeps release 1.5's data flow and groups: the
eight 256x64 buffers in one row under the NoC pins, the five vector
macros along the south edge at the east, the window files in the west
half with the select and lanes in their channels, and the register file
and clock entry in the west and south-west. With release 1.5's band and
channel widths, all of the lost height would fall on the band between
the buffer row and the vector row (47.8 to 37.0 um), where the
compensator and merge logic sit, and the lost width on the gap between
the window files and the vector row (56.4 to 42.9 um).

The widths were therefore taken from the cell area that each region held
in release 1.5's final layout (``make density-map``), set against the
site area that the region has in the slot. The table below gives the
placed cells and taps of release 1.5 by region and the sites of each
region in the slot, first with release 1.5's widths and then with the
slot's (run 50).

.. list-table:: Cell area and sites by region (um2)
   :header-rows: 1

   * - Region
     - Release 1.5 cells
     - Slot sites, release 1.5's widths
     - Slot sites, slot's widths
   * - North band
     - 2,607
     - 4,722
     - 4,221
   * - Buffer channels
     - 828
     - 1,337
     - 1,337
   * - West of the buffer row
     - 1,256
     - 2,029
     - 2,029
   * - Above the window cluster
     - 2,132
     - 3,000
     - 2,697
   * - Buffer-vector band
     - 4,017
     - 5,089
     - 5,874
   * - Vector channels
     - 475
     - 1,333
     - 1,333
   * - Window-vector gap
     - 2,337
     - 3,287
     - 4,297
   * - Window channels
     - 1,047
     - 2,687
     - 1,881
   * - South-west clock corner
     - 429
     - 1,142
     - 960
   * - Total
     - 15,128
     - 24,626
     - 24,629

Over the whole slot the cells fill 61.4% of the sites. At that density
release 1.5's widths leave the window channels 982 um2 and the north band
476 um2 more than their cells need, while the buffer-vector band lacks
1,454 um2 and the window-vector gap 519 um2. The window channels
therefore narrow from 24 to 18 um, which widens the window-vector gap
from 42.9 to 54.9 um, and the north band falls from 21.7 to 19.6 um,
which raises the buffer-vector band from 37.0 to 39.1 um.
``north_band_um`` is the least band, and putting the buffer row on the
macro grid makes it 19.6 um.

The narrower window cluster moves the boundary between the region above
it and the gap, so that region alone falls to 2,697 um2 of sites. The
region above the cluster, the buffer-vector band and the gap form one
open area around the compensator and merge logic, and the placer spreads
their cells across it. Together they hold 8,486 um2 of release 1.5's
cells on 12,868 um2 of sites (66%), against 11,376 um2 (75%) with
release 1.5's widths.

Three widths are kept. The vector and buffer channels stay 12 um, because
each holds the pins and the hold buffers of two facing macro edges. The
clock corner keeps 15.1 um, because a macro stands flush with the core
edge or at least 14 um from it (``check-floorplan``). The groups keep
release 1.5's edges and orientations.

One M7 track in five is reserved over the slot's width, 739 of its 3,691
tracks, at x = 0.016 + 0.32k um for k = 0 to 738.

19.4 Pins
---------

Release 1.5's pin places do not fit the slot. Its north pins stand at
y = 199.758 um, three ``m_axi_bid`` pins lie past x = 236.25 um and the
top west pins above y = 189 um, and pins scaled by 236.25/249.75 or
189.00/199.80 would leave the 0.048 um track grid of M4 and M5.
``scripts/place_pins.py`` (``make slot-pins``) therefore writes
``flow/pins_slot.csv`` from release 1.5's ``flow/pins.csv``. Every pin
keeps its edge and its order, is moved to its place scaled by the edge's
ratio, and is then snapped to the tracks at 0.012 + 0.048n um, at least
0.096 um from its neighbour. The result is given below.

.. list-table:: Signal pins of the slot
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span of the pin centres
     - Largest move from the scaled place
   * - North
     - 714
     - M5
     - x = 11.580 to 224.268 um
     - 0.316 um
   * - West
     - 151
     - M4
     - y = 2.604 to 183.180 um
     - 0.573 um

``clk`` stays at the south end of the west edge, at y = 2.604 um beside
the clock generator. The own check ``own-pin-order``
(``scripts/check_pin_order.py``) compares each edge's order in the layout
with release 1.5's and holds every pin to its layer's track pitch and to
the die edge. It was seen to fail on two swapped pins, on a pin moved by
half a pitch and on a pin off the edge.

19.5 Bumps and feed points
--------------------------

The bump arrays keep their 50 um pitch and the 25 um offset of the VSS
array in x and y, and stand so that every 16 um pad lies inside the die.
``flow/pdn.tcl`` stops with an error on a pad over the die's edge.
Release 1.5's rule, both arrays centred on the die together, would put
the first VDD bump of the slot at (5.625, 32.0) um with its pad over the
west edge, and the floorplan stage stops there with that error. The
slot's settings therefore give the VDD array's origin, and the arrays of
the slot are given below, in um from the die's south-west corner.

.. list-table:: Bump arrays of the slot
   :header-rows: 1

   * - Net
     - Bump centres, x
     - Bump centres, y
     - Bumps
     - Feed points
   * - VDD
     - 18.125 + 50i, i = 0 to 4
     - 44.5 + 50j, j = 0 to 2
     - 15
     - 180
   * - VSS
     - 43.125 + 50i, i = 0 to 3
     - 19.5 + 50j, j = 0 to 3
     - 16
     - 220

Release 1.5 has 20 bumps of each net and 260 feed points on each. Each
bump feeds the M9 straps of its net under its pad, at five points 3 um
apart along each strap. The feed points are generated from the power
grid script's output into the slot's settings file, and the own check
``own-feed`` (``scripts/outline.py feed-check``) fails when the file's
points differ from that output. It was seen to fail on the slot's file
against the base's output.

Power density rises by the ratio of the areas, so the static drop is
expected about a tenth higher than release 1.5's, about 1.7% at 1 GHz
against the 3% limit.

19.6 Guards and bounds
----------------------

The floorplan guard and the own checks take their bounds from the
outline's settings, which are given below. ``check_floorplan.py``,
``check_size.py`` and ``drc_windows.py`` read the die from the settings
or from the layout, so the DRC window map of the slot has 24 x 19 = 456
windows, against 25 x 20 = 500 in the base.

.. list-table:: Guards and bounds
   :header-rows: 1

   * - Bound
     - Base
     - Slot
   * - Starting utilization, floorplan guard and ``own-outline``
     - at most 60%
     - at most 64%
   * - Placed utilization, ``own-size``
     - at most 64%
     - at most 75%
   * - Placed cells, ``own-size``
     - within 3% of release 1.4's 89,960
     - at most 93,344 (1% over release 1.5's 92,420)
   * - Placed cell area, ``own-size`` and sign-off goal
     - none
     - at most 14,916 um2 (release 1.5's)

19.7 Area recovery
------------------

``make area-table`` splits the placed cells of a layout by kind, and the
recovery went where the table pointed. Release 1.5's netlist, placed in
the slot with release 1.5's widths, came to 97,689 cells and 15,213.4 um2,
over both bounds (run 48). Hold buffers made up the difference: 16,709
against 11,424 in release 1.5, 13,907 of them on scan inputs. Nearly all
of those stood between flops of two different clock gates, because the
chains were stitched by location only, so every second link crossed
from one gated branch to another, which the tree builder balances only
coarsely.

With ``scan_order = "clock"`` the chains still take horizontal bands of
equal length, but each half band is cut into windows of 10 um along its
run, and inside a window the flops follow one another by clock net,
starting with the net that ended the window before
(``flow/scan_stitch.tcl``). The base keeps ``location``. The chains stay
within 1,335 to 1,336 flops. The figures of the final layouts are given
below (runs 48 to 50).

.. list-table:: Area by cause, final layouts of the slot
   :header-rows: 1

   * - Figure
     - Run 48, by location
     - Run 49, by clock net
     - Run 50, slot floorplan
   * - Hold buffers
     - 16,709 (1,013.8 um2)
     - 5,977 (372.7 um2)
     - 7,075 (439.7 um2)
   * - Hold buffers on scan inputs
     - 13,907
     - 3,438
     -
   * - Cells without taps
     - 97,689
     - 86,116
     - 87,780
   * - Cell area without taps
     - 15,213.4 um2
     - 14,512.4 um2
     - 14,657.8 um2
   * - Setup at SS, 1 GHz (flow)
     - -10.7 ps
     - +30.0 ps
     - +30.2 ps

Run 50's layout meets both bounds, 87,780 cells against 93,344 and
14,657.8 um2 against 14,916 um2.

19.8 Spare clocks
-----------------

The spare groups are set over the slot's core by the rules of section
12.1, every site within 20 um of a group. In release 1.5 each spare flop takes the clock net of the design flop
nearest to it, so 105 of its 114 spare flops hang behind functional
clock gates, two of them on the register file's gate in ``clk_ctrl``.
A change that used one would depend on an enable that it did not
choose. The slot gives each spare flop a planned clock
(``spare_clock = "planned"``, ``flow/spares.tcl``).

A group's planned domain is ``clk_ctrl`` where at least a quarter of the
design flops within 20 um of it are on that clock, and ``clk`` otherwise.
The control domain holds about one flop in fifty, so a plain majority can
leave it without a spare, and at least one group is given it. Each spare
flop takes the nearest ungated net of its group's domain. At placement
that is the domain's root net, and the tree builder then chooses the
leaf. The domain is a seventh column of the spare list
(``place/spares.txt``).

``own-spares`` traces the clock of every spare flop back to the ``clk``
port and fails on a flop behind a functional clock gate or off its
planned domain. Every clock gate but the root gate of ``clk_ctrl`` counts
as functional. The test enables of all gates are ``scan_en`` or
``test_mode``, which only hold a gate open. On release 1.5's layout the
check fails on 105 spare flops, so the base's settings list those 105
with the reason, and its ``own-spares`` reports them as listed. The slot
lists none. Run 50's layout has 110 spare flops, 108 on ``clk`` and 2 on
``clk_ctrl``, none behind a gate.

The ungated tree now reaches every spare group, which adds a level to it
and about 16 ps of core insertion delay (run 50). A metal-only change
that needs a register behind a gate must take an ungated spare flop with
a select that feeds its output back while the enable is low, and an
inverter too, because the spare flop has only QN (*hdr_recon metal-only
changes*, section 6).

19.9 Targets and results
------------------------

Every target of release 1.5 holds at both grades except the outline, and
the die is 236.25 x 189.00 um. The figures of the slot's sign-off are
given below (run 51). Figures that touch the macros rest on their
typical-only views and are estimates, and the power is that of the
bench's workload frame of 48 x 4 tiles.

.. list-table:: The slot at both grades (run 51)
   :header-rows: 1

   * - Figure
     - Target
     - 891 MHz
     - 1 GHz
   * - Setup at SS
     - 0 ps or more
     - +149.9 ps
     - +27.9 ps
   * - Hold at FF
     - 0 ps or more
     - +9.1 ps
     - same
   * - Workload power at TT (estimate)
     - 110 mW
     - 98.09 mW
     - 103.37 mW
   * - Standard-cell part
     - 19.5 mW; 21.9 mW
     - 18.45 mW
     - 20.68 mW
   * - Static IR drop, VDD and VSS
     - 3% per rail
     - 1.22%, 1.82%
     - 1.31%, 1.94%
   * - Core insertion delay and skew at SS
     - 350 ps; 80 ps
     - 298.6 ps, 38.8 ps (run 54)
     - same
   * - Placed cells and cell area
     - 93,344; 14,916 um2
     - 87,780, 14,657.8 um2
     - same
   * - Placed utilization
     - 75%
     - 69.44%
     - same

Before the Vt recovery run 50's layout had +46.7 ps of setup at SS at
1 GHz on the flow's extraction, and the recovery took 4,640 of its 5,231
SLVT data cells back to LVT down to the 30 ps margin, leaving +30.2 ps.
The standard-cell power goal still binds at 891 MHz (section 18.2).
