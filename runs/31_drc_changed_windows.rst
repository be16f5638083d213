.. ======================================================================
.. 31_drc_changed_windows.rst
.. DRC draws over the windows of metal revision 1
.. ======================================================================

Run 31: DRC of the changed windows
==================================

The sign-off command runs the kit's DRC deck on 100 of the die's 500
windows of 10 um a draw, and ``--seed`` draws others. The map of the draws
on the release 1.2 layout, ``runs/drc_windows.txt``, now holds the default
draw and seeds 1 to 6 of run 27 and seeds 7 to 16 of this run, 381 of the
500 windows and each draw's own windows. ``scripts/drc_windows.py`` now also takes a routed DEF and
the stage's ``plan.txt`` and lists every window that a changed net's wire
crosses, with the draws of a map that reach it. On the release 1.2 map it
found 26 windows crossed by the 52 nets of metal revision 1, all in
columns 0 to 4 and rows 9 to 17, and the seeds 1, 3, 5, 10 and 12 together
with the default draw reach every one of them.

Those five seeds then ran on the changed GDS of the clean export of
release 1.3 (``3483c28``, run 32), each as ``signoff run
signoff/hdr_recon_r13.toml --only drc --seed N`` with its own folder, and
the default draw ran in the release run. Every draw passed with no
marker::

    build/signoff/r13_release: pass, 0 markers, 100 windows, 100 new, 100 covered
    build/signoff/r13_drc_seed10: pass, 0 markers, 100 windows, 68 new, 168 covered
    build/signoff/r13_drc_seed3: pass, 0 markers, 100 windows, 50 new, 218 covered
    build/signoff/r13_drc_seed5: pass, 0 markers, 100 windows, 33 new, 251 covered
    build/signoff/r13_drc_seed12: pass, 0 markers, 100 windows, 27 new, 278 covered
    build/signoff/r13_drc_seed1: pass, 0 markers, 100 windows, 19 new, 297 covered
    26 windows crossed, 26 reached by a known draw, 0 by none: -

Each seed drew the same windows on the changed GDS as on the release 1.2
GDS, so the draw does not depend on the layout's content. The map of the
draws on the changed layout and the list of crossed windows, with the
nets that cross each, are in ``runs/drc_windows_r13.txt``. Every window
that a changed net crosses was checked on the changed layout, and no
window of the change is left unchecked. Windows that the frozen check
shows unchanged keep release 1.2's draws (run 27): 297 windows of the
changed layout were drawn in all, and 203 were not drawn on it. Each draw
took 20 to 40 minutes beside other runs.
