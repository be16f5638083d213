.. ======================================================================
.. 13_release.rst
.. Release 1.0 from a clean checkout
.. ======================================================================

Run 13: release 1.0
===================

Release 1.0 is commit ``dbd78fd``. A clean clone of it, with an empty
``build/`` and the locked limits beside it, ran ``make signoff`` (RTL to
GDS, views, the whole sign-off and the own checks, 32 minutes on eight
threads) and then ``signoff run signoff/hdr_recon.toml --release``. The
final DEF and the synthesized netlist are byte for byte those of run 12,
so the flow repeats exactly at eight threads.

``make signoff`` gave::

    PASS  lock         2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        3 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF OPEN hdr_recon (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on the same layout, as in ``runs/own_checks.txt``:
core insertion delay 325 ps at SS with the derate, skew 42 ps, the
compliance report clean on all three rules, 16 scan chains of 1,196 to
1,197 flops that shift, and the views consistent with each other.

The release bars allow nothing open, and the run gave::

    FAIL  goals        3 of 4 items passed
            fail bench_tile_cycles_incoherent: 27.95 (at most 24)
    SIGNOFF FAIL hdr_recon (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 therefore does not pass the release bars. The one item is the
tile rate with every vector differing, 27.95 cycles a tile against the
goal of 24 and under the 28.6 of 8K60, bounded by the window strips' lead
(``11_throughput.rst``, ``doc/plan.rst`` section 6). It stands in
``signoff/pending``, and nothing is waived.

Notes of the run that limit what it shows:

- Timing, power and IR drop of paths that touch the SRAM macros are
  estimates, since the macros have typical views only.
- DRC ran on 100 of the die's 500 windows, as the command samples them.
- The equivalence of RTL and netlists rests, for 405 of 60,397 compare
  points (in the compensator's exposure scaling), on 20,000 random cycles
  instead of a proof.
- Equivalence compares with ``scan_en`` at 0 only, and capture timing
  (``test_mode`` high, ``scan_en`` low) is timed in neither mode.
