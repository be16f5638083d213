.. ======================================================================
.. 11_throughput.rst
.. Tile rate with every vector differing
.. ======================================================================

Run 11: worst-case tile rate
============================

The incoherent bench run now uses a 24 x 20 frame in which every tile's
vector differs from its left and upper neighbours' (``tests/cases``,
case ``incoherent``), and measures ``tile_cycles_incoherent`` over tile
rows 7 to 13, whose search windows lie inside the frame. On the RTL of
run 7 it measured 35.08 cycles a tile, over the 28.6 of 8K60.

The compensator's kept-beat reuse (``doc/plan.rst`` section 5.3) cut the
read beats of a tile with differing vectors from 28.6 to 24.6, or 20.6
where ``dx`` is a multiple of 4. With it the run measured 31.85, and the
read channel was only 71% busy: the rate was set by latency, not by read
bandwidth. Counters on the estimator's start condition showed it waiting
for luma tiles above, and the compensator stopped on a full descriptor
queue. Twelve luma tiles above and sixteen blocks (eight tiles with two
blocks) covered about 200 to 290 cycles, while the read round trip under a
busy read channel was 300 to 370 cycles, because a burst waits behind the
beats of earlier bursts that are ready first.

The queue of luma tiles above was raised to 16 (the remaining words of
vector macro 3) and the descriptor queue to 32 blocks. The run then
measured 27.95::

    row 7: 28.64 cycles a tile over the row period
    row 8: 29.16 cycles a tile over the row period
    row 9: 27.30 cycles a tile over the row period
    row 10: 28.96 cycles a tile over the row period
    row 11: 27.31 cycles a tile over the row period
    row 12: 28.38 cycles a tile over the row period
    row 13: 25.91 cycles a tile over the row period
    FIGURE tile_cycles_incoherent 27.95

Over cycles 4,000 to 12,000 of that run the estimator waited 845 cycles
in 298 tiles, 777 of them for a window strip; the read channel carried
21.9 beats a tile, 0.82 a cycle. The 36 strip slots of the window store
give a strip a lead of 10 tile slots over its first use, 240 cycles at 24
cycles a tile, which leaves 40 cycles over the 200-cycle round trip for
queueing behind other streams. At 90% read load that is not enough, and
the rate settles where the lead covers the queueing.

.. list-table:: Incoherent run, rows 7 to 13
   :header-rows: 1

   * - RTL
     - Cycles a tile
   * - Run 7 RTL
     - 35.08
   * - Kept-beat reuse
     - 31.85
   * - Reuse, 16 luma tiles above, 16 descriptors
     - 31.85
   * - Reuse, 16 luma tiles above, 20 descriptors
     - 29.55
   * - Reuse, 16 luma tiles above, 24 descriptors
     - 27.75
   * - Reuse, 16 luma tiles above, 28 descriptors
     - 28.16
   * - Reuse, 16 luma tiles above, 32 descriptors (built)
     - 27.95
   * - As built, NoC model honouring ARQOS
     - 29.29

The descriptor depths between 24 and 32 differ by less than the spread
between rows, and 32 was kept for its margin at longer round trips. With
the NoC model honouring the window strips' ARQOS the strips no longer
wait, but the raw tiles, whose lead the merge input buffer holds to 32
tiles and the luma FIFO to 16, then do, and the rate falls to 29.29.

Two further changes were derived and not built (``doc/plan.rst`` section
6). Pairing luma tiles side by side in a beat saves one read beat a tile
(half of the luma tile above and the half beat lost to strip parity), but
strips are then fetched in pairs, and a pair's lead falls to 9 tile slots
for even columns. Requesting strips a few tiles before their slot is free,
with the window writer holding a beat until its slot is released, lengthens
the lead without storage, but a NoC that returns other beats behind a
held strip beat can deadlock the block unless the window buffers whole
strips (16 beats of 268 bits for two tiles of lead).

The workload run stays at 23.97 cycles a tile. The incoherent figure
misses the goal of 24 and stays under the 28.6 of 8K60, and stands in
``signoff/pending``. The figures of the variants come from the bench with
the RTL changed by hand, not from committed RTL.
