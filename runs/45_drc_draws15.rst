.. ======================================================================
.. 45_drc_draws15.rst
.. DRC draws over the release 1.5 layout
.. ======================================================================

Run 45: DRC draws on the release 1.5 layout
===========================================

The sign-off command checks DRC on 100 of the die's 500 windows of 10 um
a draw. Nine draws of release 1.4's layout left 166 windows unsampled
(run 39). Beside the default draw of the release run (run 47, the same
windows at both grades), fourteen more seeds were drawn on the release
1.5 layout, three or four side by side, each with its own output folder,
on the final layout of run 43, whose DEF is byte for byte that of run
47::

    signoff run signoff/hdr_recon.toml --only drc --seed N --out DIR

``scripts/drc_windows.py`` counted the union of the windows drawn
(``runs/drc_windows15.txt``, generated). The draws ran beside the release
run and each other, so their times follow the load of the machine.

.. list-table:: DRC draws on the release 1.5 layout
   :header-rows: 1

   * - Draw
     - Markers beyond a stock block's
     - New windows
     - Windows covered
     - Seconds
   * - default (run 47)
     - 0
     - 100
     - 100
     -
   * - seed 1
     - 0
     - 71
     - 171
     - 2,186
   * - seed 2
     - 0
     - 49
     - 220
     - 2,167
   * - seed 3
     - 0
     - 37
     - 257
     - 2,217
   * - seed 4
     - 0
     - 28
     - 285
     - 3,449
   * - seed 5
     - 0
     - 15
     - 300
     - 1,719
   * - seed 6
     - 0
     - 13
     - 313
     - 1,648
   * - seed 7
     - 0
     - 12
     - 325
     - 1,618
   * - seed 8
     - 0
     - 8
     - 333
     - 3,032
   * - seed 9
     - 0
     - 8
     - 341
     - 1,521
   * - seed 10
     - 0
     - 7
     - 348
     - 1,544
   * - seed 11
     - 0
     - 5
     - 353
     - 1,554
   * - seed 12
     - 0
     - 4
     - 357
     - 1,828
   * - seed 13
     - 0
     - 7
     - 364
     - 1,806
   * - seed 14
     - 0
     - 4
     - 368
     - 1,760

Every draw passed with no marker beyond a stock block's. The fifteen
draws reached 368 of the 500 windows, and 132 windows were reached by
none. They are listed by row and column in ``runs/drc_windows15.txt``.
As on release 1.4, most of them lie over the macros, the vector macros
in the south-east (columns 13 to 24 of rows 0 to 8) and the caches and
merge buffers in the north (rows 13 to 17), and along the west edge
(column 0), where the window files and the pin band stand. Later seeds
added few windows (4 with seed 14), so further draws would leave most of
the 132 unsampled.

Not run: DRC on the whole die in one pass, which the sign-off command
does not offer; the unsampled windows stay listed.
