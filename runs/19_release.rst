.. ======================================================================
.. 19_release.rst
.. Clean-checkout sign-off of the release 1.1 candidate
.. ======================================================================

Run 19: clean-checkout sign-off of release 1.1
==============================================

Run 19 is ``make signoff`` in a fresh clone of commit ``cb70085`` with an
empty ``build/``, beside the locked limits: synthesis to GDS, the views,
the whole ``signoff run signoff/hdr_recon.toml`` and the project's own
checks. It took 36 minutes beside a CI run. The sign-off command passed::

    PASS  lock         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS hdr_recon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found the layout's figures equal to those of run 18, so
the figures of run 18 are also this run's. One of the project's own checks
failed::

    FAIL clock tree func SS: clk 350/350 ps skew 45, clk_ctrl 341/420 ps skew 6 (extracted by sign-off)
    FAIL clock tree shift SS: clk 350/350 ps skew 45, clk_ctrl 341/420 ps skew 6 (extracted by sign-off)

On the sign-off's own parasitics the latest core register, a read register
of vector macro 4 (``u_me.u_vectors.g_macro[4].word_q[104]``), sits
350.2 ps from the clock pin at SS with the 5% derate, against 350 ps. The
flow's extraction of the same layout gave 345.8 ps (run 18), and release
1.0 gave 325 ps. Every other own check passed: Vt mix, outline (55.4% at
the start), TT and FF clock trees, technology rules, views, scan chains and
shift, four-state checks. The miss stands in ``signoff/pending``, so
``make signoff`` fails and the block is not signed off.

``signoff run signoff/hdr_recon.toml --release`` was not run on this
checkout: it was not reached in the time of this session.
