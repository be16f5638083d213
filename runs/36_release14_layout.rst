.. ======================================================================
.. 36_release14_layout.rst
.. Whole sign-off, own checks and views of the release 1.4 layout
.. ======================================================================

Run 36: the release 1.4 layout
==============================

The release 1.4 layout is the frozen RTL of ``95b9d85`` through the flow
with every signal pin at its release 1.3 place (``flow/pins.csv``). A
first layout of the same netlist, made with the pin placer, moved the
north pins and failed the comparison of its abstract with release 1.3's
(766 lines of the pin order differed), so the pins are now read from
release 1.3's pin order. The whole sign-off ran with ``--record`` on
main, then the own checks and the views::

    signoff run signoff/hdr_recon.toml --record
    make own-checks
    make views

1 Sign-off
----------

::

    SIGNOFF PASS hdr_recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        6 of 6 items passed

The goals hold the locked tile rates and outline and the project's power
goals. Figures that touch the macros rest on their typical-only views
and are estimates; the power is that of the workload run, a frame of
48 x 4 tiles.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 33)
     - Release 1.4
   * - Workload power at TT (estimate)
     - 144.18 mW
     - 97.79 mW
   * - Standard-cell part
     - 19.51 mW
     - 18.14 mW
   * - Setup at SS, hold at FF
     - +71.0 ps, +9.6 ps
     - +70.8 ps, +7.2 ps
   * - Shift setup at SS
     - +6.48 ns
     - +6.46 ns
   * - Static IR drop, VDD and VSS
     - 1.98%, 2.66%
     - 1.10%, 1.43%
   * - Synthesized cells
     - 71,158
     - 71,025
   * - Placed cells
     - 90,071
     - 89,960
   * - Placed utilization
     - 62.2%
     - 62.16%
   * - Tile rates, coherent and incoherent
     - 19.78, 21.47
     - 19.78, 21.47
   * - Coverage, lines and branches
     - 99.9%, 99.7%
     - 99.9%, 99.2%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The IR drop falls with the power and now leaves 1.9 and 1.6 points of
the 3% limit for the SoC on VDD and VSS. The cell count is 0.12% below
release 1.3's.

2 Own checks
------------

Every own check passed (``make own-checks``). The clock checks count the
29 macro clock pins as sinks of ``clk``. The final DEF was written again,
with the same content, after the sign-off had extracted it, so the first
clock checks fell back to the project's own extraction; they were run
again on the sign-off's parasitics (``CLOCK_SPEF``), whose three corners
are the same file. The base digest of the layout, written before, passed
on the rewritten files with every base and metal layer equal.

.. list-table:: Clock tree on the sign-off's parasitics, both modes
   :header-rows: 1

   * - Corner
     - Core insertion (limit 350 ps)
     - Core skew (limit 80 ps)
     - Control insertion (limit 420 ps)
     - Control skew
   * - SS
     - 305.3 ps
     - 51.3 ps
     - 294.5 ps
     - 10.5 ps
   * - TT
     - 239 ps
     - 42 ps
     - 229 ps
     - 9 ps
   * - FF
     - 207 ps
     - 40 ps
     - 195 ps
     - 8 ps

The core tree's latest sink is a vector word register and its earliest a
window file's write clock. The insertion grew from release 1.3's 278.3
ps with the new gate level of the fetch walkers and the macro gates, and
keeps 44.7 ps to the limit. The register tree's mean arrival at SS moved
from 245.4 to 269.6 ps on the flow's extraction, and the window files'
read clocks from 236.4 to 255.4 ps to 253.4 to 261.8 ps, so the launch
of the block's hardest path arrives up to 26 ps earlier against the
registers than before and no later.

The other own checks: SLVT 3.8% of the placed logic cells (3,377, the
clock gates and tree), outline 62.2% placed, the compliance report clean
on all three rules, the spares (1,316 cells, 57 groups, every site within
19.7 um, the four REVISION ties beside groups 30 and 31), 16 scan chains
of 1,336 to 1,337 flops that shift, the four-state checks, and the whole
960 x 540 frame on the RTL (10,871,179 cycles, 20.97 cycles a tile,
2,397,600 beats equal to the reference model).

3 Gated macros
--------------

The stage report's ``macro_paths.txt`` of the final layout gives, over
all 29 macro clock pins, at least 198.7 ps of setup at a gate's enable,
156.9 ps into a macro and 744.2 ps out of one at SS, and 12.9 ps of hold
at a macro input pin, on the flow's extraction.

4 Views
-------

::

    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs,
      clock-to-output ordered by corner
    PASS abstract: 867 pins and the header equal to the release's; obstructions changed on
      LVTN, LVTP, M2, M3, M4, M5, M6, SLVTN, SLVTP

The abstract was compared with release 1.3's (``scripts/same_lef.py``,
release 1.3's views from run 33) and the pin order files are equal line
for line. The obstructions are those of new base layers, so the SoC must
take release 1.4's LEF.
