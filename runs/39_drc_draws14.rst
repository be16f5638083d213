.. ======================================================================
.. 39_drc_draws14.rst
.. DRC draws over the release 1.4 layout
.. ======================================================================

Run 39: DRC draws on the release 1.4 layout
===========================================

The sign-off command checks DRC on 100 of the die's 500 windows of 10 um
a draw. Beside the default draw of run 36, eight more seeds were drawn on
the release 1.4 layout, four side by side at a time, each with its own
output folder::

    signoff run signoff/hdr_recon.toml --only drc --seed N --out DIR

``scripts/drc_windows.py`` counted the union of the windows drawn
(``runs/drc_windows14.txt``, generated).

.. list-table:: DRC draws on the release 1.4 layout
   :header-rows: 1

   * - Draw
     - Markers beyond a stock block's
     - New windows
     - Windows covered
     - Seconds
   * - default (run 36)
     - 0
     - 100
     - 100
     -
   * - seed 1
     - 0
     - 68
     - 168
     - 1,264
   * - seed 2
     - 0
     - 51
     - 219
     - 1,273
   * - seed 3
     - 0
     - 30
     - 249
     - 1,278
   * - seed 4
     - 0
     - 27
     - 276
     - 1,271
   * - seed 5
     - 0
     - 16
     - 292
     - 1,475
   * - seed 6
     - 0
     - 17
     - 309
     - 1,456
   * - seed 7
     - 0
     - 16
     - 325
     - 1,469
   * - seed 8
     - 0
     - 9
     - 334
     - 1,449

Every draw passed with no marker beyond a stock block's. The nine draws
reached 334 of the 500 windows, and 166 windows were reached by none.
They are listed by row and column in ``runs/drc_windows14.txt``. Most of
them lie over the macros (columns 14 to 16 and 19 to 24 in the lower rows,
the vector macros, and rows 13 to 17 over the caches and merge buffers)
and along the west edge (column 0), where the window files and the pin
band stand. Later seeds added fewer windows (9 with seed 8).

Not run: further seeds. On the release 1.2 layout seeds 9 to 16 added 47
windows (run 31), so some 120 windows would likely stay unsampled after
seventeen draws here as well.
