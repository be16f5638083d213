.. ======================================================================
.. 1_cts.rst
.. Clock tree: macro clock pins on or off the tree
.. ======================================================================

Run 1: macro clock pins at the clock tree
=========================================

The first tree took the 29 macro clock pins (13 ``clk``, eight ``wclk`` and
eight ``rclk``) off the clock net, built the tree on the registers alone and
then hung each pin on the nearest leaf net of the ungated register tree.
Only 117 such leaves exist, since most registers sit behind unit clock
gates, so the window macros landed on a far ``BUFx4`` leaf together.

The worst hold path after the tree showed the cost::

    249.8  524.1 ^ clkbuf_leaf_49_clk/Y (BUFx4_ASAP7_75t_L)
    325.5  849.6 ^ u_me.u_window.g_macro[0].u_rf.u_macro/rclk (fakeregfile_128x64)
                 -497.7   slack (VIOLATED)

Hold repair then padded every macro input against an 850 ps capture clock
and inserted 11,497 buffers, and setup ended at -11 ps.

In the second run the macro pins stayed on the clock net. The tree builder
gives each of them a buffer of its own and balances it with the registers:
the macro pins arrive at 274 to 331 ps at SS, inside the register range of
294 to 323 ps. This run was kept.

.. list-table:: Macro clock pins off the tree against on it, placement parasitics
   :header-rows: 1

   * - Figure
     - Hung on leaves
     - On the tree
   * - Hold after the tree, SS / FF (ps)
     - -497.7 / -360.5
     - -59.8 / -38.0
   * - Hold TNS after the tree (ns)
     - -248.9
     - -19.5
   * - Hold buffers inserted
     - 11,497
     - 7,629
   * - Setup after repair, SS (ps)
     - -11.1
     - +69.4
   * - Hold after repair, FF (ps)
     - -1.3
     - -0.2
   * - Cells (taps aside)
     - 79,971
     - 75,580

Most of the remaining 7,629 hold buffers sit on scan shift paths between
branches of different clock gates, which the flow times at the core period
with ``scan_en`` free.
