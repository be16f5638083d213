.. ======================================================================
.. 20_clock_tree.rst
.. Clock tree in SLVT, whole sign-off with the record
.. ======================================================================

Run 20: clock tree in SLVT
==========================

Run 19 failed the project's own insertion-delay check: on the sign-off
command's parasitics the latest core register,
``u_me.u_vectors.g_macro[4].word_q[104]``, saw the clock 350.2 ps after
the pin at SS with the 5% late derate, against 350 ps. Its clock path on
those parasitics, from the run 19 layout::

    clk (in)                                      8.4     8.4
    clkbuf_0_clk/Y            BUFx16f_ASAP7_75t_L  42.9    51.3
    clkbuf_1_0_0_clk/Y        BUFx16f_ASAP7_75t_L  51.7   103.0
    clkbuf_2_3__f_clk/Y       BUFx12f_ASAP7_75t_L  38.2   141.2
    clkbuf_3_8__f_clk/Y       BUFx12f_ASAP7_75t_L  40.9   182.1
    clkbuf_4_19__f_clk/Y      BUFx6f_ASAP7_75t_L   31.2   213.3
    clkbuf_leaf_41_clk/Y      BUFx6f_ASAP7_75t_L   30.6   243.9
    u_cg_data.u_icg/GCLK      ICGx4_ASAP7_75t_L    31.6   275.5
    clkbuf_0_u_me__06698_/Y   BUFx16f_ASAP7_75t_L  27.5   303.0
    clkbuf_leaf_1_u_me__06698_/Y BUFx6f_ASAP7_75t_L 41.6  344.6
    word_q[104]/CLK                                 5.6   350.2

The path has nine cells, and the arrivals of all 20,317 core registers
lay between 300 and 350 ps, most of them between 320 and 340. Moving one
branch would not leave a useful margin, so the whole tree changed Vt:
buffers and the clock gates are now SLVT (``flow/clock_cells.tcl``),
still BUFx4 to BUFx16f and ICGx4. The tree is 921 buffers and 191 gates,
and SLVT rises to 3.0% of the placed logic cells against the limit of 35%.
The flow was run again from the clock tree on the placement of run 18.

.. list-table:: Run 19 and run 20
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Core insertion delay at SS, derated, sign-off parasitics
     - 350.2 ps
     - 279 ps
   * - Control insertion delay at SS
     - 341 ps
     - 270 ps
   * - Skew at SS (own check)
     - 45 ps
     - 42 ps
   * - Setup at SS, func
     - +77.5 ps
     - +60.2 ps
   * - Hold at SS and FF
     - +22.0 ps and +8.9 ps
     - +22.4 ps and +9.5 ps
   * - Setup at SS, shift and capture
     - +6.50 ns
     - +6.48 ns
   * - Clock buffers, hold buffers at the tree step
     - 1,155, 7,716
     - 921, 6,066
   * - Placed cells, utilization
     - 90,770, 61.8%
     - 88,167, 61.4%
   * - Clock slew at TT
     - 37.6 ps
     - 38.4 ps
   * - Port registers from mean arrival at SS
     - 7.3 ps
     - 10.9 ps
   * - Static IR drop, VDD and VSS
     - 1.98% and 2.66%
     - 1.98% and 2.66%
   * - Power, workload at TT
     - 143.7 mW
     - 143.8 mW (clock 4.8, leakage 2.9)

The whole ``signoff run signoff/hdr_recon.toml --record`` passed::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS hdr_recon: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote the figures above to ``runs/signoff.csv``. The lock check was
not applicable, as the run was made in a checkout without the locked
limits beside it, and the record check is not made by a run that records.
Mutants were caught at 96.7% (29 of 30) and 100% (20 of 20 control), and
coverage was 99.9% of lines and 99.7% of branches. Every own check passed
on the sign-off parasitics (``runs/own_checks.txt``)::

    PASS clock tree func SS: clk 279/350 ps skew 42, clk_ctrl 270/420 ps skew 5 (extracted by sign-off)
    PASS clock tree func FF: clk 190/350 ps skew 34, clk_ctrl 180/420 ps skew 5 (extracted by sign-off)

Setup lost 17 ps against run 18 on other paths (the worst now runs from
the fetch unit's read pointer into the luma sums), since the flow's repair
stops at a 10 ps margin and a new tree moves every path. DRC ran on 100 of
the die's 500 windows, as the command samples them.
