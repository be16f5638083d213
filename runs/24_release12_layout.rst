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

The 114 spare flops hang on 53 clock gates and the ungated ``clk`` net (17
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

Sign-off
--------

The whole sign-off was run with ``--record`` and ``-j 8``, alone on the
machine. Two earlier attempts with other runs beside it were stopped by
the kernel for lack of memory in the mutation stage, whose bench runs now
carry the product-size frames. Before that, a run without ``--record`` on
the same layout had passed every check but the record. The recorded run
gave::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS hdr_recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 41 minutes, 24 of them in the gate-level runs of ``reset_core``.
Against run 20 (release 1.1):

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 24
   * - Setup at SS, ps
     - +60.2
     - +71.0
   * - Hold at SS / FF, ps
     - +22.4 / +9.5
     - +25.1 / +9.6
   * - Shift setup at SS, ns
     - +6.48
     - +6.48
   * - Core insertion delay at SS, ps (own check)
     - 278.5
     - 278.3
   * - Clock slew at TT, ps
     - 38.4
     - 38.9
   * - Worst case tile rate, cycles a tile
     - 23.67
     - 21.47
   * - IR drop VDD / VSS
     - 1.98% / 2.66%
     - 1.98% / 2.66%
   * - Power at TT, mW
     - 143.8
     - 144.2
   * - Placed cells, utilization
     - 88,167, 61.4%
     - 90,071, 62.2%
   * - Lines and branches covered
     - 99.9% / 99.7%
     - 99.9% / 99.7%
   * - Mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

Every own check passed (``runs/own_checks.txt``), the whole 960 x 540
frame included: 10,871,179 cycles, 20.97 cycles a tile, 2,397,600 beats
equal to the reference model. The views were regenerated and their check
passed (0 mismatches in ports, outline, pins, reserved tracks and 20 port
arcs). The base-layer digest of this layout is committed as
``signoff/base_digest.json``.

The placed utilization, 62.2%, is over the plan's 62% budget: the spares
take 141 um2 and the four-beat raw buffers some 500 flops. DRC ran on 100
windows here, and on 313 of 500 over seven draws (run 27).
