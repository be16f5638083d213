.. ======================================================================
.. 27_drc_draws.rst
.. DRC draws over the release 1.2 layout
.. ======================================================================

Run 27: DRC draws
=================

The sign-off command checks DRC on 100 of the die's 500 windows of 10 um,
drawn by its seed. The release 1.2 layout of run 24 was checked with six
further seeds, each with its own output folder::

    signoff run signoff/hdr_recon.toml --only drc --seed N --out DIR

``scripts/drc_windows.py`` places each drawn window by the span of its M8
and M9 straps and counts the union (``runs/drc_windows.txt``). It failed
as it should on a folder with no report.

.. list-table:: DRC draws
   :header-rows: 1

   * - Draw
     - Markers beyond a stock block's
     - New windows
     - Windows covered
   * - default (run 24)
     - 0
     - 100
     - 100
   * - seed 1
     - 0
     - 69
     - 169
   * - seed 2
     - 0
     - 53
     - 222
   * - seed 3
     - 0
     - 36
     - 258
   * - seed 4
     - 0
     - 21
     - 279
   * - seed 5
     - 0
     - 16
     - 295
   * - seed 6
     - 0
     - 18
     - 313

No draw found a marker beyond the 13 to 15 rule classes that stock blocks
break too (35,000 to 36,400 such markers a draw, not judged). The draws
overlap more with each seed, so the sampling favours some windows. Of the
187 windows left unsampled most lie over the vector macros in the south
east, over the buffer macros in the north and along the east edge; the
map in ``runs/drc_windows.txt`` lists them by row and column. The draws
on seeds 3 to 6 ran beside other runs and took about 25 minutes each.
Further seeds were not run.
