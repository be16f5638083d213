.. ======================================================================
.. 4_route.rst
.. Back end: port buffers, clock-path slew, M6 capacity
.. ======================================================================

Run 4: port buffers, clock-path slew and M6 capacity
====================================================

The first complete run reached GDS in three minutes and passed sign-off's
placement, grid, parasitics, slack, routing and clocks checks, but not
electrical::

    FAIL  electrical   12 of 13 items passed, 613 s
            fail port_buffers: 75 ports meet logic with no buffer or pad between:
            ctrl_phase, m_axi_arvalid, m_axi_awvalid, m_axi_bid[0], m_axi_bid[1] and 70 more

Three changes went into the next run together:

- ``cts.tcl`` puts a ``BUFx2`` on every switching port before the tree
  (352 inputs, 437 outputs). Left to its default the command picked the
  ``HB1xp67`` delay cell.
- The tree is built under ``set_max_transition 60 -clock_path``, so that
  gate and buffer inputs are held to the limit as well as register pins
  (run 3). No clock buffer needed sizing in the ECO afterwards.
- Global routing keeps the whole M6 and M7 capacity. With 0.25 off every
  layer, 12 gcell edges overflowed on M6 over the vector row at the south
  edge, where the estimator's wires cross the macros to their pin
  channels; with 0.10 off M6 and M7, 3 edges did; with none, the final
  congestion report is clean. M6 is 19% used and M7 6%.

.. list-table:: First complete run against this one (SS and FF, extracted)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup after the tree, SS (ps)
     - +69.4
     - +48.5
   * - Setup after routing, SS (ps)
     - +83.9
     - +59.7
   * - Hold after routing, FF (ps)
     - +3.4
     - -4.7
   * - Hold after the ECO, SS / FF (ps)
     - +12.9 / +3.2
     - +22.4 / +9.1
   * - Global route overflow (gcell edges)
     - 12
     - 0
   * - Router violations on signal nets
     - 0
     - 0
   * - Clock buffers sized in the ECO
     - 23
     - 0
   * - Worst clock-pin slew, SS (ps)
     - 54.9
     - 52.7
   * - Register arrival, SS mean / spread (ps)
     - 293.4 / 29.4
     - 287.8 / 43.6
   * - Port registers from the mean, SS (ps)
     - 14.8
     - 22.6
   * - Cells, taps and fill aside
     - 80,469
     - 81,132
   * - Cell area with macros (um2)
     - 27,902
     - 27,909
   * - Sign-off electrical
     - fail (port buffers)
     - pass
   * - Sign-off setup SS / hold FF (ps)
     - +97.5 / +4.4
     - +69.6 / +8.5
   * - Sign-off insertion delay / skew / port skew (ps)
     - 296 / 28.5 / 14.3
     - 289 / 37.8 / 16.7
   * - Sign-off clock slew at TT (ps)
     - 38.3
     - 36.3

The hold repair keeps a margin of 3 ps. At each call it pads every end
inside that margin, not only those that miss, so the route and ECO stages
each add about 2,800 delay cells for a handful of failing ends (12,400
hold cells in all, 0.6% of area a call).

Sign-off's slack, clocks, electrical and routing checks pass on this
layout; placement, grid and parasitics passed on the run before.

Not checked here: the drc and lvs decks, IR drop and power, which sign-off
runs on this GDS and DEF. The router's own final check also lists about
139,000 markers on the supply nets alone, at the power grid's via stacks;
sign-off's routing check passes them.
