.. ======================================================================
.. 48_slot_baseline.rst
.. Release 1.5's netlist in the slot, floorplan rules unchanged
.. ======================================================================

Run 48: release 1.5's netlist in the slot
=========================================

Before the floorplan was designed for the slot, release 1.5's netlist was
laid out in the 236.25 x 189.00 um slot with the floorplan rules of
release 1.5 (north band, channels and clock corner of the same widths,
groups on the same edges) and the slot's guard bound, at commit 9618569
(``make OUTLINE=slot gds``). The pins were those of ``flow/pins_slot.csv``.
Nothing else changed. The same commit rebuilt release 1.5's layout with
``OUTLINE=base`` byte for byte (final DEF 2d90a2e4..., base digest PASS).

The probes of section 5 (``make area-table density-map congestion
placed-timing``) read the placed and final databases.

1 Placement and global route
----------------------------

The netlist fills 62.1% of the slot's core at the floorplan (release 1.5:
55.9%), under the slot's 64% guard. The placer fills every region to the
same density, so the map at placement shows no crowded band. The final
layout shows where repair and hold buffers went.

.. list-table:: Standard-cell density by region, placed and final
   :header-rows: 1

   * - Region
     - Release 1.5 final
     - Slot placed
     - Slot final
   * - North band
     - 52.0%
     - 57.5%
     - 66.2%
   * - Buffer channels
     - 61.9%
     - 59.5%
     - 69.0%
   * - West of the buffer row
     - 48.4%
     - 57.1%
     - 59.0%
   * - Above the window cluster
     - 54.8%
     - 57.5%
     - 60.1%
   * - Buffer-vector band
     - 54.7%
     - 57.5%
     - 63.1%
   * - Vector channels
     - 35.7%
     - 58.4%
     - 61.5%
   * - Window-vector gap
     - 52.9%
     - 57.1%
     - 62.4%
   * - Window channels
     - 39.0%
     - 57.0%
     - 59.8%
   * - South-west clock corner
     - 37.5%
     - 56.4%
     - 58.2%
   * - Core
     - 50.8%
     - 57.5%
     - 62.6%

Global routing of the placed database ends without overflow on every
layer (M2 17.2%, M3 29.5%, M4 32.0%, M5 23.6%, M6 24.5%, M7 8.3% used).
The rounds before the last had overflow in the vector channels (24, 8,
then 1 gcell edges) and the north band (4, then 0). In the flow's own
global route after the clock tree the tightest gcell was at the vector
row's west pin edge (126.5, 4.6 um), 117% of what detailed routing can
fill, against 120% at the same place in release 1.5.

2 Timing
--------

Placed at SS with the 1 GHz constraints and ideal clocks, two endpoints
missed, both in the merge blend (``wt_weight[24]`` to ``part_high[65]``,
-12.5 ps), against +17.5 ps for release 1.5. The window select and lanes
kept +50.4 ps (release 1.5 +64.1 ps), the estimator loop +29.5 ps.

The flow's final timing (its own extraction) read -10.7 ps at SS on
``m_axi_wready`` into the write counters of the fetch unit, after the
shift-mode hold round had made the port's input buffer a delay cell, and
+30.1 ps before that round.

3 Area
------

The layout was over both area bounds of the slot.

.. list-table:: Placed cells without taps, final layouts
   :header-rows: 1

   * - Kind
     - Release 1.5 cells
     - um2
     - Baseline cells
     - um2
   * - Hold buffers
     - 11,424
     - 696.1
     - 16,709
     - 1,013.8
   * - Resized synthesis cells
     - 2,979
     - 531.7
     - 3,480
     - 737.5
   * - Rebuffers
     - 6,613
     - 570.4
     - 6,827
     - 548.2
   * - Clock-tree buffers
     - 1,133
     - 185.9
     - 908
     - 174.5
   * - All, without taps
     - 92,420
     - 14,915.9
     - 97,689
     - 15,213.4

Hold buffers make up the difference. Traced to their sinks, 13,907 of the
16,709 sit on scan inputs (release 1.5: 9,343 of 11,424), and on each
layout almost all of them lie between flops of two different clock
gates: 13,724 buffers on 12,057 such links in the baseline, 223 on 9,239
links inside one gate. The chains were stitched by location only, so
every second link crossed from one gated branch to another, whose leaves
the tree builder balances only coarsely (25 ps spread at FF).

4 What it decided
-----------------

- Scan chains are stitched by clock net inside short windows (run 49).
- The floorplan is given band and channel sizes by region (run 50), since
  the window channels, vector channels and clock corner held the least
  logic in release 1.5 and the buffer-vector band and the window-vector
  gap the most.

Not run on the baseline: sign-off, detailed-route DRC beyond the flow's
own count, power.
