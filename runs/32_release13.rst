.. ======================================================================
.. 32_release13.rst
.. Release 1.3 from a clean export
.. ======================================================================

Run 32: release 1.3
===================

Release 1.3 is commit ``3483c28``: the frozen release 1.2 design with the
metal revision 1 change of run 30, its patched bench
(``eco/r13/02-bench-registers.patch``), the base digest with every metal
and via layer (run 29) and the sign-off record of the change's
configuration. A ``git archive`` export of it, with no history, an empty
``build/`` and the locked limits beside it, ran ``make signoff`` (84
minutes) and then ``signoff run signoff/hdr_recon_r13.toml --release``.

make signoff
------------

The export rebuilt the release 1.2 layout, and its sign-off and own
checks passed::

    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS frame8k: 960 x 540 tiles done (irq, STATUS DONE, TILES 518400), 10871179 cycles,
      20.97 cycles a tile (20.97 after the first pass), every write once at its address,
      2397600 beats equal to the reference model

All 15 own checks of the release 1.2 layout passed, with the figures of
run 26. ``make r13`` then held the rebuilt base to the digest as a
metal-only start, made the change and listed the masks::

    PASS base digest, metal-only start: equal to signoff/base_digest.json; 627231 instances,
      627210 GDS placements, 158 cells, of build/final/hdr_recon.def and build/final/hdr_recon.gds
    metal eco: spares used 28, nets rerouted 52 (25 changed, 27 new), wirelength 1005.03 um
    PASS masks: base layers reused; 7 metal and via masks made new (M1 M2 V1 V2 M3 V3 M4), 10 reused

The stage's report is that of run 30, line for line. The change's
sign-off gave::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    ERROR gatesim      12 of 13 items passed
        error final/build: the bench does not build: no output
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL hdr_recon_r13 (not signed off): 29 passed; failed: gatesim

The gate-level build of the changed netlist did not fail on its own. A
cleanup of a side job on the same machine stopped every process whose
command line named ``gatesim/final/obj``, and that matched the sign-off's
own compiler, which left an empty log. Every other item of the gate-level
check passed: the patched bench on the patched synthesis from three random
starts and from all ones. The whole check ran again in the release run
below. The own checks of the changed layout and its views all passed
(``runs/own_checks_r13.txt``): insertion delay and skew in both modes at
three corners, the rule report, the spare check with 28 spares used, the
scan chain trace with the used flop in its chain, the shift simulation,
the four-state checks of the patched RTL and the changed netlist, the
view check, and the abstract against release 1.2's (pins and size equal,
obstructions changed on M3 and M4 only).

The change's figures against release 1.2, both from this export:

.. list-table:: Release 1.2 and metal revision 1
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Metal revision 1
   * - Setup slack at SS
     - +71.0 ps
     - +71.0 ps
   * - Hold slack at FF
     - +9.6 ps
     - +9.6 ps
   * - Power at TT
     - 144.18 mW
     - 144.18 mW
   * - Static IR drop
     - 2.66%
     - 2.66%
   * - Wire length, M2 / M3 / M4
     - 100,900 / 180,065 / 155,348 um
     - 100,951 / 180,583 / 155,638 um
   * - Wire length, M5 / M6 / M7
     - 126,616 / 149,500 / 56,771 um
     - 126,616 / 149,500 / 56,771 um
   * - Synthesized cells (sign-off count)
     - 71,158
     - 71,225

Release bars
------------

``signoff run signoff/hdr_recon_r13.toml --release`` in the same export,
which allows nothing open, gave in 40 minutes::

    PASS  lock         1 of 1 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS hdr_recon_r13: 30 passed; not applicable: antenna, rebuilt, levels, faults

The gate-level check that the stopped compiler left out of ``make
signoff`` passed here with all 24 items, the patched bench on the
patched synthesis and on the changed netlist.

What this run leaves
--------------------

- ``make signoff`` itself ended with exit 2, because the change's
  sign-off inside it lost its gate-level build to the stopped compiler.
  Its release 1.2 half passed whole, and every check of its release 1.3
  half but that one passed; the release run passed the whole change's
  configuration. A second ``make signoff``, from an empty ``build/`` with
  nothing else on the machine, passed whole in run 33.
- The DRC windows that the changed nets cross are drawn in run 31.
- The mutant draws of run 28 and the tests that answer their survivors
  are not part of this commit.
