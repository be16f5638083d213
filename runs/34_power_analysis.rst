.. ======================================================================
.. 34_power_analysis.rst
.. Where release 1.3's power goes, by unit, kind and macro duty
.. ======================================================================

Run 34: power and macro duty of release 1.3
===========================================

Before any RTL change of release 1.4, the sign-off's per-instance power
of release 1.3 (run 33, ``power/instances.tsv`` of the clean export of
``3483c28``) was split by unit and by kind with ``make power-table``
(``scripts/power_table.py``), and each macro's clocked-cycle duty was
counted on the RTL with ``make duty-table`` (``scripts/duty_table.py``,
with the probes of ``tests/duty``). The full outputs are
``runs/power_table_r13.txt`` and ``runs/duty_table_r13.txt``, both
generated.

1 Power by kind
---------------

The table adds up to sign-off's 144.18 mW within 0.1 mW, and its groups
equal sign-off's clock, sequential, combinational and macro figures. A
macro clock pin's part is its Liberty energy of 1.345 pJ an edge times
its toggle rate in the activity, as the timer computes it.

.. list-table:: Workload power of release 1.3 at TT, 48 x 4 tiles (mW)
   :header-rows: 1

   * - Kind
     - Power
   * - Macro clock pins (29, free-running), estimate
     - 69.53
   * - Macro other pins, estimate
     - 0.44
   * - Macro fixed figures of the limits, estimate
     - 52.00
   * - Clock tree
     - 4.89
   * - Registers on gated clocks (18,926)
     - 7.00
   * - Registers on the free-running clock (2,454)
     - 2.74
   * - Combinational cells
     - 4.70
   * - Leakage (2.71 of it in the macros)
     - 2.89
   * - Total
     - 144.18

The standard-cell part (clock tree, registers, combinational cells and
their leakage) is 19.51 mW. None of the 29 macro clock pins sits behind a
gate. The free-running registers are mostly the fetch address walkers
(35 bits each) and the compensation address pair (70 bits), 0.04 to
0.08 mW a group. The timer counts no internal power on the macros'
address, data and mask pins, whose Liberty energy is 0.013 pJ a toggle,
so quieting those inputs can only show in the nets.

2 Macro duty
------------

The workload run was counted between the bench's frame start and frame
end (189.6 to 5,187.0 ns, 4,454 cycles), the window over which sign-off
measures power. The 960 x 540 frame (``make own-frame8k``) was counted
over the whole run after the core reset, 10,872,232 cycles, of which
1,053 lie outside the frame. Both runs passed their bench, the frame with
every one of its 2,397,600 beats equal to the reference model.

.. list-table:: Clocked-cycle duty and the macro clock power it implies
   :header-rows: 1

   * - Pins
     - Workload duty
     - Frame duty
     - Workload mW
     - Frame mW
   * - 8 window files, read clock
     - 69.0%
     - 76.3%
     - 13.22
     - 14.63
   * - 8 window files, write clock
     - 4.3%
     - 18.9%
     - 0.83
     - 3.63
   * - 4 compensation caches (256x64)
     - 35.2%
     - 67.1%
     - 3.38
     - 6.43
   * - 4 merge buffers (256x64)
     - 69.0%
     - 76.3%
     - 6.61
     - 7.32
   * - 5 vector macros (256x128)
     - 4.2%
     - 5.1%
     - 0.50
     - 0.61
   * - All 29 pins
     - 35.3%
     - 46.9%
     - 24.54
     - 32.62

At 2.69 pJ a clocked cycle a pin the free-running pins take 69.51 mW. The
bench frame flatters gated power: its window strips are short and a
seventh of its cycles fill and drain, so it implies 8.1 mW less macro
clock power than a 960 x 540 frame. Both are analyses of duty on the
kit's placeholder views, not a second power check.

3 Checks of the scripts
-----------------------

``power_table.py`` failed as it should on an ``instances.tsv`` cut in
mid-line and at a line boundary, with a column renamed, without
``report.json``, and with a limits file that gave one macro 3.0 mW.
``duty_table.py`` failed on a deleted probe line, an unparsed line, a
count of zero cycles, an unknown enable, a window that disagrees with the
log, and a log that does not end in BENCH PASS.

4 Not measured
--------------

The frame's duty includes the 0.01% of cycles outside the frame, since
that bench prints no window. Glitch power is not counted by the sign-off.
The split of units follows instance names, so the clock tree buffers
below a unit's gates and the repair buffers stand in rows of their own.
