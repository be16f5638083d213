.. ======================================================================
.. 50_slot_floorplan.rst
.. The slot's floorplan and the spare flops' planned clocks
.. ======================================================================

Run 50: the slot's floorplan
============================

The slot's floorplan keeps release 1.5's data flow: the eight buffer
macros in one row under the NoC pins, the vector row at the south-east,
the window files at the west with the select and lanes in their channels,
and the clock corner at the south-west. The band and channel sizes were
taken from the cell area that each region held in release 1.5's final
layout, at the slot's mean density of 61.4% (doc/plan.rst section 19).
With release 1.5's rules, the window channels had 982 um2 of sites more
than their cells need and the north band 476 um2, while the
buffer-vector band lacked 1,454 um2 and the window-vector gap 519 um2.
The window channels therefore narrow from 24 to 18 um, which widens the
window-vector gap from 42.9 to 54.9 um, and the north band drops from
21.7 to 19.6 um, which raises the buffer-vector band from 37.0 to
39.1 um. The vector and buffer channels stay 12 um, since their width is
set by the macro pins and the hold buffers on them; the clock corner
keeps 15.1 um, since a macro stands flush with the core edge or at least
14 um from it.

The spare flops' planned clocks of finding R8-1 came in the same runs.
Three layouts were compared, each built to GDS with ``make OUTLINE=slot
gds``:

- A: run 49's stitching, spare flops on the ungated tree of the majority
  domain, release 1.5's floorplan rules;
- B: as A, with the slot's floorplan;
- C: as B, with the control domain planned for every group where a
  quarter of the flops within reach are on it, and for one group at
  least (B had left the control domain without a spare flop). C is the
  slot's layout from here on (commit b9130b7).

1 Result
--------

.. list-table:: Final layouts of the three trials
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - Setup at SS, 1 GHz, before the Vt recovery (flow)
     - +28.6 ps
     - +42.4 ps
     - +46.7 ps
   * - SLVT data cells returned to LVT
     - 0 of 3,775
     - 4,662 of 5,315
     - 4,640 of 5,231
   * - Setup at SS after the recovery and the shift round
     - +28.7 ps
     - +30.1 ps
     - +30.2 ps
   * - Hold at FF (flow)
     - +11.2 ps
     - +8.6 ps
     - +8.3 ps
   * - Tightest gcell after the clock tree
     - 119%, 0.9% of the die over 100%
     - 109%, 0.3%
     - 113%, 0.5%
   * - Global-route wire
     - 941.5 mm
     - 950.6 mm
     - 941.7 mm
   * - Cells without taps
     - 85,736
     - 86,689
     - 87,780
   * - Cell area without taps
     - 14,504.5 um2
     - 14,557.4 um2
     - 14,657.8 um2
   * - Spare flops on clk / clk_ctrl
     - 106 / 2
     - 110 / 0
     - 108 / 2
   * - Core insertion delay at SS, mean (flow)
     - 244.9 ps
     - 253.7 ps
     - 261.2 ps

The floorplan gained 14 ps of setup ahead of the Vt recovery and took
the tightest gcell from 119% to 109-113%. With the floorplan of A, the
flow kept every SLVT data cell, since setup never rose above the
recovery's 30 ps margin. In C the final densities by region lie between
57% and 63% (A: 58% to 69% for run 48).

Spare flops on the ungated tree reach every corner of the die, so the
ungated tree grew by a level, and core insertion delay rose by about
16 ps against run 49 (limit 350 ps). Between B and C only the planned
domain of two spare flops changed. C came out with 1,160 more hold
buffers and a tree 7.5 ps later; the difference lies in the tree
builder's result and was not traced further.

2 Unchecked
-----------

One placement each; the trials were not signed off. The flow's 30 ps
Vt-recovery margin sets the final setup figure of B and C alike.
