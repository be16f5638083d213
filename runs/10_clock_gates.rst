.. ======================================================================
.. 10_clock_gates.rst
.. Clock insertion delay and the clock gates
.. ======================================================================

Run 10: core insertion delay at SS
==================================

The own clock check of run 7 measured 351 ps to the latest core register
at SS with the 5% late derate on extracted wires, against the limit of
350 ps (333 ps without the derate). The latest sink was a vector write-back
register (``u_fetch.u_w.g_vec[5].word[7]``) west of the middle of the
die, not a far corner. Its clock path from the southwest pin had nine cell
stages::

    port                                  15.8 ps (input slew)
    clkbuf_0_clk        BUFx16f_ASAP7_75t_L   out  46.9   wire 14.4
    clkbuf_1_0_0_clk    BUFx12f_ASAP7_75t_L   out  96.4   wire  8.5
    clkbuf_2_0__f_clk   BUFx12f_ASAP7_75t_L   out 138.8   wire  6.4
    clkbuf_3_0__f_clk   BUFx12f_ASAP7_75t_L   out 180.1   wire  7.1
    clkbuf_leaf_6_clk   BUFx12f_ASAP7_75t_L   out 218.2   wire  3.6
    clkbuf_leaf_17_clk  BUFx8_ASAP7_75t_L     out 252.1   wire  0.1
    u_cg_vec.u_icg      ICGx1_ASAP7_75t_R     out 286.8   wire  0.3
    clkbuf_0_..._04252_ BUFx16f_ASAP7_75t_L   out 320.0   wire  4.1
    clkbuf_leaf_0_...   BUFx6f_ASAP7_75t_L    out 350.4   wire  1.0

Wires took 46 ps of the 351 ps and cells 289 ps, 35 ps of it in the RVT
clock gate. Skew was 31 ps of the 80 ps allowed, so the tree was not long
for balance. Every gated branch hangs below one of the RTL's ICGx1 RVT
gates, whose weak output then needs two buffer levels to reach its
registers, so the longest paths all ran through a gate.

Trees were built at placement (estimated wires, SS with the derate) from
the same placed database, one setting changed at a time. The builder is
exact for a given input, but a small change moves every cluster, so the
figures vary by some 10 ps between neighbouring settings.

.. list-table:: Latest register at placement, run 7 netlist
   :header-rows: 1

   * - Tree setting
     - Latest (ps)
   * - As in run 7 (ICGx1 RVT)
     - 358.3
   * - ICGx2 LVT
     - 324.3
   * - ICGx1 LVT
     - 353.2
   * - ICGx3 LVT
     - 330.8
   * - ICGx4 LVT, clusters of 30
     - 337.7
   * - ICGx2 LVT, no BUFx4 in the tree
     - 335.9
   * - ICGx2 LVT, BUFx24 root
     - 340.1
   * - ICGx2 LVT, skew aim 60 ps
     - 337.8
   * - Clock gate copies allowed
     - 358.3

Run 9 took ICGx2 LVT and came to 338 ps after routing on the new netlist.
The same comparison on that netlist's placement gave 341.5 ps for ICGx2,
333.1 for ICGx3, 322.9 for ICGx4 and 329.3 for ICGx5, and run 10 took
ICGx4 LVT, three sites wider than the RTL's gate. ``flow/cts.tcl`` swaps
every clock gate before the tree is built. The latest path now has eight
stages, one buffer level below the gate::

    port                                  15.8 ps
    clkbuf_0_clk        BUFx16f_ASAP7_75t_L   out  45.6   wire 11.7
    clkbuf_1_0_0_clk    BUFx16f_ASAP7_75t_L   out  91.6   wire  6.2
    clkbuf_2_0__f_clk   BUFx12f_ASAP7_75t_L   out 126.3   wire  3.2
    clkbuf_leaf_0_clk   BUFx12f_ASAP7_75t_L   out 159.3   wire  8.2
    clkbuf_leaf_6_clk   BUFx12f_ASAP7_75t_L   out 201.2   wire  7.6
    clkbuf_leaf_24_clk  BUFx12f_ASAP7_75t_L   out 243.1   wire  4.1
    u_cg_row.u_icg      ICGx4_ASAP7_75t_L     out 279.6   wire  0.9
    clkbuf_leaf_0_...   BUFx6f_ASAP7_75t_L    out 312.0   wire  3.2

.. list-table:: Clock tree before and after (own check, extracted, SS derated)
   :header-rows: 1

   * - Run
     - Clock gates
     - clk latest (ps)
     - clk skew (ps)
     - clk_ctrl latest (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - 7
     - ICGx1 RVT
     - 351
     - 31
     - 345
     - +70.3
     - +7.8
   * - 9
     - ICGx2 LVT
     - 338
     - 44
     - 330
     - +58.7
     - +7.7
   * - 10
     - ICGx4 LVT
     - 315
     - 41
     - 308
     - +117.9
     - +8.0

Setup and hold of runs 9 and 10 are the flow's final report, not
sign-off's. The clock slew at SS stays within 60 ps (54.9 ps worst in the
flow's report) and every own check passes on run 10. The latest path is
still a gated one, and a trunk from the pin to the middle of the sink mass
with fewer, stronger levels was not tried.
