.. ======================================================================
.. 18_signoff.rst
.. Whole sign-off of the release 1.1 candidate
.. ======================================================================

Run 18: whole sign-off of the release 1.1 candidate
===================================================

Run 18 is the whole ``signoff run signoff/hdr_recon.toml --record`` and
``make own-checks`` on the first layout of the release 1.1 RTL (runs 16 and
17) in the frozen outline. Its figures are those of ``runs/signoff.csv``.
The flow reached GDS in one pass, with one gcell edge over by one track
at the end of global routing. The router left 3 spacing markers on signal
layers and, as in run 12, 107,350 minimum-area markers on the supply
straps, and the sign-off deck found nothing on the windows that it ran.

The sign-off failed one check::

    FAIL  structure    6 of 7 items passed
            fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": m_axi_wstrb[0], m_axi_wstrb[10], m_axi_wstrb[11], m_axi_wstrb[12], m_axi_wstrb[13] and 11 more
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL hdr_recon (not signed off): 26 passed; failed: structure; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In pass order every write enables the lower 16 bytes of its beat: HDR and
vector beats and the luma beat of a two-row column are whole, and the luma
tile of a one-row pass is an even tile row, written with ``0x0000FFFF``.
Release 1.0 wrote odd luma tiles on their own, which was the only user of
a low strobe. The 16 bits now stand in the configuration's list of
constant outputs with that reason. The mutation check passed its limits
with four survivors, which got better tests afterwards (run 19).

.. list-table:: Run 18 figures
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS, func
     - +77.5 ps
   * - Hold at SS and FF, func and shift
     - +22.0 ps and +8.9 ps
   * - Setup at SS, shift and capture
     - +6.50 ns
   * - Core insertion delay at SS, derated (own check)
     - 346 ps, skew 44 ps; control clock 337 ps
   * - Clock slew at TT
     - 37.6 ps
   * - Port registers from mean arrival at SS
     - 7.3 ps
   * - Static IR drop
     - VDD 1.98%, VSS 2.66%
   * - Power, workload at TT (macros estimated)
     - 143.7 mW
   * - Mutants, all and control
     - 93.3% and 90.0%
   * - Coverage, lines and branches
     - 99.9% and 99.7%
   * - Synthesis and placement
     - 70,604 cells synthesized, 90,770 placed, 61.8% of the core
   * - Scan (own check)
     - 16 chains of 1,296 to 1,297 flops
   * - Technology rules
     - 0 trunk shapes below M6 off pin access, 0 unpadded sides, 0 shapes on reserved M7 tracks
   * - Tile rate, coherent and every vector differing
     - 19.78 and 23.67 cycles a tile

Against run 12 setup lost 7.8 ps and hold at FF 1.8 ps. The latest core
register, a read register of vector macro 4, now sits 346 ps from the clock pin at SS with the derate, 4 ps inside the
limit where run 12 left 25. The lock check was not applicable, as the run
was made in a checkout without the locked limits beside it. DRC ran on 100
of the die's 500 windows, as the command samples them.
