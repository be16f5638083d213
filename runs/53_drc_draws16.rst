.. ======================================================================
.. 53_drc_draws16.rst
.. DRC draws over the slot's layout
.. ======================================================================

Run 53: DRC draws on the slot's layout
======================================

The sign-off command checks DRC on 92 of the slot's 456 windows a draw
(24 x 19 windows of 9.84 x 9.95 um). Beside the default draw of run 51,
the same windows at both grades, more seeds were drawn on the slot's
layout, two side by side, each with its own output folder, on the frozen
input of run 51, whose final DEF is byte for byte that of the release run
(run 54)::

    signoff run signoff/hdr_recon_c.toml --only drc --seed N \
        -D build=build/slot/signoff_input/be28ee8f1c4b --out DIR

A first start of seeds 1 to 3 beside run 51 was stopped when the machine
ran out of memory, and the draws were started again two at a time.
Seeds 13 and 14 were dropped to leave the machine to the release run.
``scripts/drc_windows.py`` counted the union of the windows drawn
(``runs/drc_windows16.txt``, generated), with the window grid read from
the layout.

.. list-table:: DRC draws on the slot's layout
   :header-rows: 1

   * - Draw
     - Markers beyond a stock block's
     - New windows
     - Windows covered
     - Seconds
   * - default (run 51)
     - 0
     - 92
     - 92
     -
   * - seed 1
     - 0
     - 64
     - 156
     - 742
   * - seed 2
     - 0
     - 43
     - 199
     - 741
   * - seed 3
     - 0
     - 36
     - 235
     - 535
   * - seed 4
     - 0
     - 24
     - 259
     - 546
   * - seed 5
     - 0
     - 14
     - 273
     - 608
   * - seed 6
     - 0
     - 15
     - 288
     - 591
   * - seed 7
     - 0
     - 9
     - 297
     - 698
   * - seed 8
     - 0
     - 9
     - 306
     - 688
   * - seed 9
     - 0
     - 3
     - 309
     - 733
   * - seed 10
     - 0
     - 7
     - 316
     - 720
   * - seed 11
     - 0
     - 3
     - 319
     - 632
   * - seed 12
     - 0
     - 4
     - 323
     - 642

No draw found a marker beyond a stock block's. The thirteen draws cover
323 of the 456 windows; the 133 never drawn are listed in
``runs/drc_windows16.txt``.
Most of them lie over the vector row (columns 13 to 23, rows 0 to 8), the
buffer row (columns 6 to 23, rows 13 to 16) and the window files
(columns 0, 3 and 4).
The times follow the load of the machine, since the draws ran beside
sign-off runs.
