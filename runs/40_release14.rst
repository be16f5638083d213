.. ======================================================================
.. 40_release14.rst
.. Release 1.4 from clean clones
.. ======================================================================

Run 40: release 1.4
===================

Release 1.4 is commit ``288e7a5``. Both release criteria were run from
clean clones of it, each with an empty ``build/`` and the locked limits
and bench beside it, one after the other with no other sign-off on the
machine.

1 make signoff
--------------

One call of ``make signoff`` built the layout from the RTL, wrote the
views, ran the sign-off and the own checks, and ended with exit 0 in 45
minutes (``Elapsed 45:12``, largest process 13.8 GB)::

    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs,
      clock-to-output ordered by corner

The record check passed against ``runs/signoff.csv`` of run 36. The final
DEF is byte for byte that of run 36 (SHA-256 ``c6a32637...``), so the
flow repeats the layout from the committed files. Every own check passed,
the clock checks on the sign-off's parasitics this time; the lines are in
``runs/own_checks_r14.txt``. Workload power 97.79 mW at TT on the bench's
48 x 4 tile frame (estimate on the kit's macro views), standard-cell part
18.14 mW, setup +70.8 ps at SS, hold +7.2 ps at FF.

2 Release bars
--------------

In the same clone, after ``make signoff``::

    signoff run signoff/hdr_recon.toml --release --out build/signoff/release

    PASS  goals        6 of 6 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so release 1.4 passes the release bars, with the power goals met: 97.79
mW against 110 mW and a standard-cell part of 18.14 mW against 19.5 mW.
A first attempt in a second clone whose ``build/`` was still empty found
no layout to check, since the sign-off command builds nothing; it was
stopped and is not part of the release.

3 Not run
---------

The whole 960 x 540 frame was run on the RTL only, and its power was not
measured; its macro duty is that of run 34. The metal-only trial of run
37 is not part of the release.
