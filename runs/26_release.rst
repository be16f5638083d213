.. ======================================================================
.. 26_release.rst
.. Release 1.2 from a clean checkout
.. ======================================================================

Run 26: release 1.2
===================

Release 1.2 is commit ``55763c8``: the layout flow of run 24, with its
spare cells and the four-beat raw skid, the testbench with the
product-size frames of run 23, the metal-only stage and the base-layer
digest. A clean clone of it, with an empty ``build/`` and the locked
limits beside it, ran ``make signoff`` (RTL to GDS, the picture, views,
the whole sign-off and the own checks, 45 minutes on eight
threads) and then ``signoff run signoff/hdr_recon.toml --release``. The
synthesized netlist and the final DEF are byte for byte those of run 24,
and ``make base-digest-check`` found the base layers equal to the
committed digest (627,231 instances, 627,210 GDS placements, 158 cells),
so the layout figures of run 24 are also this run's.

``make signoff`` gave::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed, as in ``runs/own_checks.txt``::

    PASS clock tree func SS: clk 278/350 ps skew 39, clk_ctrl 272/420 ps skew 12 (extracted by sign-off)
    PASS spares: 1316 cells (1.46%), 141.0 um2, 57 groups and 44 edge clusters, 114 clock sinks,
      0.64 uW at TT, every site within 19.7 um, 0 used by a change, 0 faults
    PASS scan shift: 16 chains of up to 1336 flops, 256 bits each checked
    PASS frame8k: 960 x 540 tiles done (irq, STATUS DONE, TILES 518400), 10871179 cycles,
      20.97 cycles a tile (20.97 after the first pass), every write once at its address,
      2397600 beats equal to the reference model

The release bars allow nothing open, and the run gave::

    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 29 minutes. Release 1.2 passes the release bars, every own check
passes, and ``signoff/pending`` is empty, so the block is signed off.

The continuous-integration run (``.ci/run`` in a fresh clone with an
empty home) of ``55763c8`` stopped in the layout equivalence step: the
114 spare flops have no partner in the synthesized netlist, and the
checker answers such a case with no verdict. Commit ``88db70c`` compares
the placed netlist without the spare flops, each spare's scan input
joined to the net that its output drove, so with ``scan_en`` held low
nothing is hidden. Both proofs then passed and CI passed in 9.6 minutes.
The change touches only the equivalence job. Its make include is among
the stamped inputs of synthesis, so a build of ``88db70c`` redoes every
stage with the same commands; that build was not run.

What was not run: DRC covered 100 of the die's 500 windows here (313 over
the draws of run 27), and no antenna, frozen, rebuilt, levels or faults
check applies to this configuration.
