.. ======================================================================
.. 12_signoff.rst
.. Whole sign-off of the release 1.0 candidate
.. ======================================================================

Run 12: whole sign-off of the release 1.0 candidate
===================================================

Run 12 is the whole ``signoff run signoff/hdr_recon.toml --record`` and
``make own-checks`` on the layout of the post-freeze RTL, with the LVT
ICGx4 clock gates (run 10), the clock trunks on M6 and M7 (run 9), the
compensator's kept beats and deeper queues (run 11), and two ECO rounds.
Its figures are those of ``runs/signoff.csv``.

Two runs before it failed on this netlist. The first whole run read one
hold path at FF at -0.6 ps (``m_axi_rdata[97]`` to its pin register),
where the flow's own extraction gave +1.5 ps, and the sign-off command
could not read the RTL: the four kept beats of the compensator fill, one
gated clock each, had become a memory of four write clocks that its
reading maps to no cell (``$mem_v2``). The kept beats became registers of
their own, and the ECO now repairs hold to 8 ps wherever the routed block
ends under 5 ps. The second run then failed reset removal in shift mode::

    fail removal/shift/TT: -0.002237 ns (at least 0), ctrl_rst_n to u_clkrst.u_ctrl_sync.first_n$_DFF_PN0_/RESETN
    fail removal/shift/FF: -0.003322 ns (at least 0), ctrl_rst_n to u_clkrst.u_ctrl_sync.first_n$_DFF_PN0_/RESETN

The shift constraints time the resets against the shift clock, while the
flow repairs against the functional constraints, under which that path has
no hold check. ``flow/eco_shift.tcl`` now reads the shift constraints and
repairs hold there: the flow read +0.2 ps before and +10.8 ps after it.

The report's lines of run 12::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  goals        3 of 4 items passed
            fail bench_tile_cycles_incoherent: 27.95 (at most 24)
    SIGNOFF OPEN hdr_recon (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 12 figures
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS, func
     - +85.3 ps
   * - Hold at FF, func and shift
     - +10.7 ps
   * - Removal at FF, shift
     - +11.6 ps
   * - Core insertion delay at SS, derated (own check)
     - 325 ps, skew 42 ps
   * - Clock slew at TT
     - 38.0 ps
   * - Port registers from mean arrival at SS
     - 9.5 ps
   * - Static IR drop
     - VDD 1.97%, VSS 2.62%
   * - Power, workload at TT (macros estimated)
     - 141.9 mW
   * - Mutants, all and control
     - 30 of 30 and 19 of 20 caught
   * - Coverage, lines and branches
     - 99.8% and 99.5%
   * - Technology rules
     - 0 trunk shapes below M6 off pin access, 0 unpadded sides, 0 shapes on reserved M7 tracks
   * - Tile rate, coherent and every vector differing
     - 23.97 and 27.95 cycles a tile

The lock check was not applicable in this run, which was made in a checkout
without the locked limits beside it; run 13 compares them. DRC ran on 100
of the die's 500 windows, as the command samples them.
