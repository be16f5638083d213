.. ======================================================================
.. 9_trunk_layers.rst
.. Clock trunk nets held to M6 and M7
.. ======================================================================

Run 9: clock trunks below M6
============================

The compliance report of run 7 found 197 trunk shapes below M6 beyond
1 um of a pin, on 23 nets (``rules_report.txt`` of that run)::

    Rule 1: clock nets above the leaf level on M6 and M7
      clock nets from clk      1057 (437 trunk, 620 leaf)
      trunk shapes below M6   17829
      of them beyond 1 um of a pin of their net   197 (on 23 nets)
        clknet_leaf_0_clk M5 wire at (40.368 123.124) (40.392 123.137)
        clknet_leaf_0_clk M4 wire at (31.533 153.600) (33.096 153.624)

Every one of those nets drove clock gates or tree buffers only. The flow's
layer setting for clocks (M6 to M7) applies to clock nets that reach no
clock pin of a register or macro, and the router counts a clock-gate clock
input as such a pin, so these nets were routed as leaves on M2 to M7. The
report's definition stays as the rule states it: a net without a register
or macro clock pin among its loads is a trunk.

``trunk_nets`` in ``flow/tech_rules.tcl`` now walks the tree from the
``clk`` port with the report's definition, and the router hook of the
routing and ECO stages gives each such net the layer range M6 to M7. Pin
access may leave the range, which the rule allows within 1 um of a pin.
On the run 7 database the walk found the same 437 trunk nets as the
report.

.. list-table:: Rule 1 before and after
   :header-rows: 1

   * - Run
     - Trunk nets
     - Trunk shapes below M6
     - Beyond 1 um of a pin
     - Rules 2 and 3
   * - 7
     - 437
     - 17,829
     - 197 on 23 nets
     - clean
   * - 9
     - 364
     - 23,208
     - 0
     - clean
   * - 10
     - 364
     - 21,929
     - 0
     - clean

Run 9 also carries the compensator's new buffers (``doc/plan.rst``
section 5.3) and LVT clock gates (run 10), so its tree has fewer trunk
nets. Global routing ended with an overflow of 2 tracks on 2 gcell edges,
and the detailed route left no violation on signal or clock nets. The
router's final check lists Min Area markers on the supply via stacks
only, as in every earlier run, which the sign-off DRC does not count.
