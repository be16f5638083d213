.. ======================================================================
.. 21_release.rst
.. Release 1.1 from a clean checkout
.. ======================================================================

Run 21: release 1.1
===================

Release 1.1 is commit ``78392d9``: the layout flow of run 20, with its
clock tree in SLVT, and the testbench whose compensation check holds every
block to the one list of reads that ``doc/plan.rst`` section 5.3 now
gives. A clean clone of it, with an empty ``build/`` and the locked limits
beside it, ran ``make signoff`` (RTL to GDS, views, the whole sign-off and
the own checks, 36 minutes on eight threads) and then ``signoff run
signoff/hdr_recon.toml --release``. The synthesized netlist and the final
DEF are byte for byte those of run 20, so the layout figures of run 20 are
also this run's.

``make signoff`` gave::

    PASS  lock         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed, as in ``runs/own_checks.txt``::

    PASS clock tree func SS: clk 279/350 ps skew 42, clk_ctrl 270/420 ps skew 5 (extracted by sign-off)
    PASS scan shift: 16 chains of up to 1297 flops, 256 bits each checked
    PASS four-state netlist: 400 cycles, no unknown control output

With the strict compensation check the bench figures are those of run 20
(19.78 and 23.67 cycles a tile, 4,458 cycles for the workload), and the
mutation check caught 29 of 30 mutants and 20 of 20 control mutants, as in
run 20. The one survivor needs a luma-above count of 16,384 or more,
beyond the testbench's memory window.

The release bars allow nothing open, and the run gave::

    PASS  lock         2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 25 minutes. Release 1.1 passes the release bars, every own check
passes, and ``signoff/pending`` is empty, so the block is signed off.

What was not run: DRC covered 100 of the die's 500 windows, as the
command samples them, and no antenna, frozen, rebuilt, levels or faults
check applies to this configuration.
