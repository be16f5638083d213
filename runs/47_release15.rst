.. ======================================================================
.. 47_release15.rst
.. Release 1.5 from a clean clone
.. ======================================================================

Run 47: release 1.5
===================

Release 1.5 is commit ``aa0204e``: one layout of release 1.4's function,
built by the flow at 1 GHz and signed off at 891 MHz and at 1 GHz. The
RTL is that of release 1.4's freeze, ``95b9d85``. Both release criteria
were run in a clean clone of ``aa0204e`` with an empty ``build/`` and the
locked limits and bench beside it, one after the other, with no other
sign-off on the machine. DRC draws of run 45 ran beside them on other
cores.

1 make signoff
--------------

One call of ``make signoff`` built the layout from the RTL, ran the
sign-off of both grades, the own checks and the views, and ended with
exit 0 in 75.6 minutes (``Elapsed 1:15:34``, largest process 14.2 GiB)::

    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdr_recon_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs,
      clock-to-output ordered by corner

The record check passed 22 of 22 figures at each grade against
``runs/signoff.csv`` of run 43, and the final DEF is byte for byte that of
run 43 (SHA-256 ``2d90a2e4...``), so the flow repeats the layout from the
committed files. Every own check passed, the clock checks on the
sign-off's parasitics; the lines are in ``runs/own_checks_r15.txt`` and
the sign-off's in ``runs/signoff_r15.txt``.

The figures of both grades are given below. Figures that touch the
macros rest on their typical-only views and are estimates, and the power
is that of the bench's workload frame of 48 x 4 tiles.

.. list-table:: Release 1.5 at both grades
   :header-rows: 1

   * - Figure
     - 891 MHz
     - 1 GHz
   * - Setup at SS
     - +155.1 ps
     - +33.1 ps
   * - Hold at FF, at SS
     - +7.8 ps, +23.7 ps
     - +7.8 ps, +23.7 ps
   * - Workload power at TT (estimate)
     - 97.84 mW (goal 110)
     - 103.08 mW (goal 110)
   * - Standard-cell part
     - 18.20 mW (goal 19.5)
     - 20.40 mW (goal 21.9)
   * - Static IR drop, VDD and VSS
     - 1.21%, 1.43%
     - 1.34%, 1.53%
   * - Coverage, lines and branches
     - 99.9%, 99.2%
     - 99.9%, 99.2%
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24

Both grades share the layout figures: 71,365 synthesized cells, 92,420
placed (+2.73% against release 1.4), 62.56% placed utilization, SLVT
2.4% of the placed logic cells, insertion delay 286.8 ps at SS with 48.1
ps of skew to 21,431 clock sinks including the 29 macro clock pins, and
the control clock 272.1 ps with 6.5 ps of skew. The views' pin order is
that of release 1.4 byte for byte, and the LEF's size and 867 pins equal
release 1.4's, with new obstructions on M2 to M6 and the threshold
layers, so the SoC takes release 1.5's LEF.

2 Release bars
--------------

In the same clone, after ``make signoff``::

    signoff run signoff/hdr_recon.toml --release --out build/signoff/release
    signoff run signoff/hdr_recon_1g.toml --release --out build/signoff/release_1g

The 891 MHz grade passed in 35 minutes (largest process 13.1 GiB)::

    PASS  goals        6 of 6 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 1 GHz grade passed in 37 minutes (largest process 13.8 GiB)::

    PASS  goals        6 of 6 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS hdr_recon_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

so release 1.5 passes the release bars at both grades, with the power
goals met: 97.84 mW against 110 mW and a standard-cell part of 18.20 mW
against 19.5 mW at 891 MHz, and 103.08 mW against 110 mW and 20.40 mW
against 21.9 mW at 1 GHz. CI (``.ci/run`` in a fresh clone with an empty
``HOME``) passed on ``aa0204e`` in 14.0 minutes.

3 Not run
---------

The whole 960 x 540 frame was run on the RTL at the bench's clock only,
and its power was not measured. The metal-only trial of run 44 is not
part of the release. DRC was drawn on 100 windows by each grade's
sign-off (the same default windows) and on the further seeds of run 45.
