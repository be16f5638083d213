.. ======================================================================
.. 24_release12_layout.rst
.. Release 1.2 layout with spare cells, whole sign-off
.. ======================================================================

Run 24: release 1.2 layout
==========================

Release 1.2 adds spare cells (``flow/spares.tcl``, plan 12.1) and lets a
tile's raw burst land whole: the merge input skid and the luma quad-sum
queue hold four beats instead of two (plan 6.4, run 22). The flow is that
of run 20 with the spares placed after global placement, so the layout was
rebuilt from synthesis on eight threads.

Spare cells
-----------

After global placement the script lays a grid of 9 x 7 points of about 27
um over the core, moves the points that fall on a macro or its halo to the
nearest site outside, merges points closer than half a pitch and adds a
group wherever a site is still more than 20 um from a group centre, which
the 12 um channels between facing macros needed. Each group is 20 cells
in two rows with two free sites between cells. Along the pin edge of each
macro a cluster of three delay cells and a tie stands every 20 um or
less. The first layout with spares, before the skid change, placed them
in 2 s and legalized with 0.2 um of mean displacement. The own check
``own-spares`` found the final layout as below, and failed on a copy of
the DEF with ``spare_g10_xor`` removed (``spare_g10_xor removed``, 1
fault).

::

    PASS spares: 1316 cells (1.46%), 141.0 um2, 57 groups and 44 edge clusters,
      114 clock sinks, 0.64 uW at TT, every site within 19.7 um, 0 faults
    PASS scan chains: 21376 flops in 16 chains of 1336 to 1336, 0 inverting,
      none ending on a synchronizer, 114 spare flops chained (0 to 18 a chain)
    PASS scan shift: 16 chains of up to 1336 flops, 256 bits each checked

The 114 spare flops hang on 54 clock gates and the ungated ``clk`` net (15
of them). The full report is ``runs/spares_report.txt``.

Layout
------

The flow's own figures before and after, at the final stage:

.. list-table:: Final stage, flow figures
   :header-rows: 1

   * - Figure
     - Run 20 (release 1.1)
     - First layout with spares
     - Run 24
   * - Synthesized cells
     - 70,604
     - 70,604
     - 71,179
   * - Placed cells
     - 88,167
     - 90,581
     - 90,071
   * - Design area, um2
     - 29,447
     - 29,681
     - 29,854
   * - Setup at SS, ps
     - +57.0
     - +46.1
     - +66.6
   * - Hold at FF, ps
     - +10.3
     - +10.2
     - +10.3

SIGNOFF
