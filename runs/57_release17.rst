.. ======================================================================
.. 57_release17.rst
.. Release 1.7 from a clean clone
.. ======================================================================

Run 57: release 1.7
===================

Release 1.7 is commit ``88d8e7d``. It was cloned afresh, with an empty
``build/`` folder and the locked limits and testbench beside the clone,
and the release criteria ran in that clone one after the other::

    make signoff
    signoff run signoff/hdr_recon_c.toml --release --out build/signoff/release_hdr_recon_c
    signoff run signoff/hdr_recon_c1g.toml --release --out build/signoff/release_hdr_recon_c1g

1 make signoff
--------------

``make signoff`` built the slot's layout from the RTL, signed it off at
both grades on a frozen copy, ran every own check and wrote the views. It
ended with exit 0 after 88.0 minutes, for part of the time beside the
DRC draws and the metal-only trial of run 56 and a CI run::

    SIGNOFF PASS hdr_recon_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hdr_recon_c1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs, clock-to-output ordered by corner
    PASS signoff input: build/slot/signoff_input/0580f2a8eae0 unchanged
    PASS signoff input: build/slot still holds the signed layout

The record check of each grade compared its 22 figures with those that
run 56 wrote and passed (``PASS record 22 of 22 items``), and the goals
passed (7 of 7 at each grade). The final DEF is byte for byte that of run
56 (sha256 93faf7ff...). The GDS differs only in its header's dates, and
the layout passes the slot's digest::

    PASS base digest: equal to signoff/base_digest_slot.json; 455232 instances, 455211 GDS placements,
      157 cells

Every own check gave the same line as in run 56 but for the name of the
frozen copy (``runs/own_checks_r17.txt``).

2 Release bars
--------------

The release bars, in the same clone after ``make signoff``, with nothing
pending::

    SIGNOFF PASS hdr_recon_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (37.7 min)
    SIGNOFF PASS hdr_recon_c1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (34.6 min)

3 Not run
---------

The base outline was not rebuilt from this commit; release 1.5's layout
builds from ``e87190d``, where run 54 rebuilt it to its digest.
