.. ======================================================================
.. 2_route.rst
.. Routing: M4 pin access at the window macros
.. ======================================================================

Run 2: pin access at the window macros
======================================

Global routing ended with 12 gcell edges over the adjusted capacity (all
with free tracks, 102% in the tightest spot near (188, 7) um). Detailed
routing stopped after six rounds with 484 violations that no longer fell,
all on M4 at two x positions::

    [INFO DRT-0199]   Number of violations = 484.
      27 at ( 51.14 18.77 ) - ( 51.20 20.09 ): an obstruction takes the tracks
    violation type: Corner Spacing
        srcs: net:u_me._06159_ net:VDD
        bbox = (51.1920, 17.6400) - (51.2050, 17.6640) on Layer M4

x = 34.52 and 51.24 um are the pin edges of window macros 2, 3 (R0) and
4, 5 (MY). Their 24 nm M4 pins are each crossed by an M5 track (pitch
0.048, offset 0.012), so the router drops a V4 into them, and the via's M4
landing reaches the macro's own supply bars, which start 48 nm inside the
edge. The pins of macros 0, 1, 6 and 7 lie between two M5 tracks, get a
plain M4 approach and routed clean.

The fix in ``route.tcl`` finds every macro pin crossed by an M5 track and
puts an M5 blockage, one track wide, along that pin edge (ten edges).

.. list-table:: Router's final check, signal nets only
   :header-rows: 1

   * - Violation
     - Before
     - After
   * - M4 metal spacing
     - 789
     - 0
   * - M4 end of line and keep-out
     - 415
     - 0
   * - M4 shorts
     - 156
     - 0
   * - M4 corner spacing
     - 107
     - 0
   * - Other (V4, V5, M5, opens, dead ends)
     - 32
     - 0
   * - Detailed route, wall time
     - 58 s
     - 42 s

What stays open: the final check also reports 138,718 markers on the
supply nets alone, all at the hand-placed via stacks of the power grid
(min area on M3 to M8 landings, V8 cut spacing and shorts, M8 min step and
spacing). They were there before routing and are not the router's.
