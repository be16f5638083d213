.. ======================================================================
.. 33_make_signoff13.rst
.. make signoff of release 1.3 in one run from an empty build/
.. ======================================================================

Run 33: make signoff of release 1.3
===================================

Run 32's ``make signoff`` lost the gate-level build of the changed
netlist to a cleanup of another job, so its release 1.3 half rested on
the release run for that one check. This run repeats it with nothing else
on the machine.

Setup
-----

A ``git archive`` export of commit ``3483c28`` (release 1.3), without
history, into a new folder, with an empty ``build/`` and the locked
limits beside it. One call of ``make signoff``, with no other job on the
machine, took 76 minutes (``real 4556.60`` s) and ended with exit 0.

Results
-------

The flow rebuilt the release 1.2 layout from synthesis. Its final DEF and
the changed layout's DEF are byte for byte those of the project's
working build of the same layouts: SHA-256 ``47a1aeb7...`` and
``da5ba8c4...``. The release 1.2 half::

    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS frame8k: 960 x 540 tiles done (irq, STATUS DONE, TILES 518400), 10871179 cycles,
      20.97 cycles a tile (20.97 after the first pass), every write once at its address,
      2397600 beats equal to the reference model
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs

with all 15 own checks passing, the lines of ``runs/own_checks.txt``. The
change (``make r13``)::

    PASS base digest, metal-only start: equal to signoff/base_digest.json; 627231 instances,
      627210 GDS placements, 158 cells, of build/final/hdr_recon.def and build/final/hdr_recon.gds
    metal eco: 28 spares used, 52 nets routed
    metal eco: spares used 28, nets rerouted 52 (25 changed, 27 new), wirelength 1005.03 um
    PASS masks: base layers reused; 7 metal and via masks made new (M1 M2 V1 V2 M3 V3 M4), 10 reused

Its sign-off, every check whole this time::

    PASS  frozen       22 of 22 items passed, 384 s
    PASS  gatesim      24 of 24 items passed, 1859 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS hdr_recon_r13: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +71.0 ps at SS and hold +9.6 ps at FF (the record's
``setup_slack_ns=0.071047``, ``hold_slack_ns=0.009552``). The own checks
of the changed layout and its views passed with the lines of
``runs/own_checks_r13.txt``, the abstract against release 1.2's
included::

    PASS spares: 1316 cells (1.46%), 141.0 um2, 57 groups and 44 edge clusters, 114 clock sinks,
      0.64 uW at TT, every site within 19.7 um, 28 used by a change, 0 faults
    PASS abstract: 867 pins and the header equal to the release's; obstructions changed on M3, M4

With this run and run 32's ``--release`` run, release 1.3 passes both
``make signoff`` and the release bars from a clean export.

Corner order of the views
-------------------------

Beside this run the view check (``scripts/check_views.py``, on main after
the release commit) gained an item that every output bit's
clock-to-output arc read faster at FF than at TT and at TT than at SS
(``doc/integration.rst`` section 1.3). Run by hand on this run's views:
842 arcs ordered in each, FF at 0.579 to 0.631 of SS on the release 1.2
views and 0.569 to 0.618 on those of metal revision 1. With the SS model
copied in as the FF model, the item failed on all 842 arcs.
