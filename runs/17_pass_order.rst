.. ======================================================================
.. 17_pass_order.rst
.. Worst-case tile rate with two tile rows a pass
.. ======================================================================

Run 17: two tile rows a pass
============================

Release 1.0 ran the worst-case frame of run 14 (24 x 20 tiles, every
vector differing from its left and upper neighbours', no ``dx`` a multiple
of 4) at 29.81 cycles a tile over passes 4 to 6, with 23.3 read beats a
tile. The walk in passes of two tile rows, the 64-row window of 32 strip
slots, the vector store by groups, the two sets of kept beats, the ordered
read requests and the 20-cycle slot (``doc/plan.rst`` sections 3.1, 5, 6
and 7) were built together, because the pass order changes every stream
at once. The request order was therefore not measured alone on the 1.0
walk.

The first build measured 25.30 cycles a tile, with 19.89 read beats a tile
over the frame (20.6 in the measured rows, where no two blocks share a
beat). Counters on the estimator's start condition (a probe in a scratch
copy of the RTL, not committed) showed the stalls at the start of each
pass, waiting for the raw tile, the luma tile above and the vector group
of the same column together. The read requests around a pass change
showed why::

    7005 ns  strip col 18 pair 1 ... strip col 23 pair 1      next pass
    7032 ns  strip col 0 pair 2 ... strip col 7 pair 2        pass after
    7084 ns  vector rows 11, 12 of group 1, raw (7,10)
    7581 ns  estimator starts (7,10), 168 cycles late

At ``W = 24`` strip ``S`` reuses the slot of strip ``S-32``, a strip of the
pass before last, so the strips of the next two passes were free to go as
soon as a pass ended, and 13 strips (104 beats) left in 50 cycles ahead of
the tiles needed next. The strips were then keyed like the other streams,
to the upper tile of the column that first reads them, column ``s-12``,
counted back into the pass before for ``s < 12``, and held to the same
12-tile lookahead. The run then measured 23.67::

    incoherent: rows 8 to 9, 23.17 cycles a tile
    incoherent: rows 10 to 11, 23.94 cycles a tile
    incoherent: rows 12 to 13, 23.92 cycles a tile
    incoherent: rows 8 to 13, 23.67 cycles a tile
    incoherent: 19.89 read beats a tile over the frame

The table gives the estimator's stall cycles over the 144 measured tiles,
by the condition that held it (a stall can count under several), and the
variants that were tried by hand on the built design.

.. list-table:: Incoherent frame, passes 4 to 6
   :header-rows: 1

   * - Design
     - Cycles a tile
     - Stalls
     - Luma tile
     - Above
     - Strip
     - Vector group
   * - Release 1.0 (run 14)
     - 29.81
     -
     -
     -
     -
     -
   * - Pass order, strips requested when their slot is free
     - 25.30
     - 795
     - 675
     - 428
     - 102
     - 383
   * - Strips keyed to their first column (built)
     - 23.67
     - 555
     - 480
     - 12
     - 8
     - 3
   * - Built, lookahead 16 for every stream
     - 23.85
     - 574
     - 216
     - 2
     - 324
     - 0
   * - Built, compensation reads after the ordered streams
     - 23.60
     - 535
     - 348
     - 10
     - 213
     - 0

In the built design the estimator waits for its raw tile, mostly for the
upper tile of a column. A raw tile is requested 12 tiles ahead, about 280
cycles at 23.7 cycles a tile, and its last beat returns 262 to 275 cycles
later (rows 10 and 11), 200 of them the NoC's round trip and the rest
queueing behind the beats of earlier bursts on a read channel that is 87%
busy in these rows. Luma extraction takes 13 more cycles. The rate settles
where the 12-tile lead covers that round trip. A longer lookahead only
moves the wait to the strips, whose lead the 32 slots hold at 12 tile
slots, and with compensation reads last the compensator's queue fills
instead (207 to 823 cycles of stalls for room over the frame). The worst
case is therefore bounded by the read round trip under load over a lead
of 12 tile slots, at 23.67 cycles a tile against the goal of 24.

The coherent workload runs at the slot: 19.78 cycles a tile over tile
rows 2 and 3, a margin of 4.2 cycles on the goal. The lookahead and
ordering variants come from the bench with the RTL changed by hand, not
from committed RTL.

The bench run ``oddrows`` (48 x 5, coherent motion) runs its one-row last
pass at 26.52 cycles a tile against 20.55 for the pass before, from the
HDR write handshakes of a probe run (review finding DR-13).
