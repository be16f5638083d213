.. ======================================================================
.. 54_release16.rst
.. Release 1.6 from a clean clone
.. ======================================================================

Run 54: release 1.6
===================

Release 1.6 is commit e87190d. It was cloned afresh, with no ``build/``
folder, and the locked limits and testbench beside the clone, and the
release criteria ran in that clone one after the other::

    make signoff
    signoff run signoff/hdr_recon_c.toml --release --out build/signoff/release_hdr_recon_c
    signoff run signoff/hdr_recon_c1g.toml --release --out build/signoff/release_hdr_recon_c1g

Beside ``make signoff``, on the second core set, the same clone rebuilt
release 1.5's outline and checked it against its digest::

    make OUTLINE=base RUN_SLOT=1 gds
    make OUTLINE=base base-digest-check

1 The slot
----------

``make signoff`` built the slot's layout from the RTL, signed it off at
both grades on a frozen copy, ran every own check and wrote the views. It
ended with exit 0 after 94.4 minutes, beside the base rebuild, two DRC
draws of run 53 and a CI run::

    SIGNOFF PASS hdr_recon_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdr_recon_c1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs, clock-to-output ordered by corner
    PASS signoff input: build/slot/signoff_input/ffbbaa4c0f32 unchanged
    PASS signoff input: build/slot still holds the signed layout

The record check of each grade compared its 22 figures with run 51's and
passed, and the goals passed (7 of 7 at each grade). The final DEF is
byte for byte that of run 51 (sha256 7edcde12...), and the layout passes
the slot's digest::

    PASS base digest: equal to signoff/base_digest_slot.json; 451299 instances, 451278 GDS placements,
      156 cells, of build/slot/final/hdr_recon.def and build/slot/final/hdr_recon.gds

The own checks all passed (``runs/own_checks_r16.txt``). With the
sign-off's parasitics, which run 51 lacked, the core clock reaches its
21,427 sinks in 298.6 ps at SS with 38.8 ps of skew, and ``clk_ctrl`` in
295.8 ps with 10.6 ps.

The release bars, in the same clone after ``make signoff``, passed at
both grades with nothing open::

    SIGNOFF PASS hdr_recon_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (27.8 min)
    SIGNOFF PASS hdr_recon_c1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (26.2 min)

2 The base outline
------------------

From the same commit, ``make OUTLINE=base`` rebuilt release 1.5's layout
in 592 s. Its final DEF is byte for byte release 1.5's (sha256
2d90a2e4...), and it passes release 1.5's digest at the path that
release gave it::

    PASS base digest: equal to signoff/base_digest.json; 624770 instances, 624749 GDS placements,
      162 cells, of build/base/final/hdr_recon.def and build/base/final/hdr_recon.gds

A metal-only change to the first tapeout's masks can therefore start
from the head of the main line (finding DR-32).

3 Continuous integration
------------------------

``.ci/run`` in a fresh clone of b1bf08e with an empty ``HOME`` passed in
24.0 minutes at low priority beside this run's ``make signoff``. The
unit testbenches took 157 s of it. At 21ef15f, beside three other runs,
it had taken 34.7 minutes.

4 Not run
---------

The base outline was rebuilt and held to its digest, not signed off
again; its sign-off is run 47's.
