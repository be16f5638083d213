.. ======================================================================
.. 44_revision_trial15.rst
.. Metal-only REVISION trial on the release 1.5 layout
.. ======================================================================

Run 44: metal-only trial on the release 1.5 layout
==================================================

Release 1.4's trial (run 37) made M5 and V4 new masks, because the base
layout had routed REVISION bit 1's tie net up to M5. The release 1.5
layout holds the four tie nets to M2 and M3 (run 43), and the stage was
tried once on it with the same change, register map revision 2, in
``build/trial15``. The trial is not released. One target writes the
change list from the start layout, synthesizes the RTL with
``tests/eco_trial14/rtl.patch``, runs the metal-only stage, the frozen
and equivalence checks, and refuses a new mask outside M1 to M4 and V1
to V3::

    make RUN_SLOT=1 revision-trial

The start is the release layout of run 43 (final DEF byte for byte that
of run 47's clean build), and it passed the metal-only digest check
against the committed digest of that layout::

    PASS base digest, metal-only start: equal to signoff/base_digest.json; 624770 instances,
      624749 GDS placements, 162 cells, of build/final/hdr_recon.def and build/final/hdr_recon.gds

1 The change
------------

``scripts/revision_change.py`` wrote the change list
(``tests/eco_trial15/changes.eco`` is its output for this layout). Bit
0's two loads join the low tie net of spare group 30, beside the bit's
tie, and bit 1's load takes the spare tie-high of group 31, 16.4 um from
its pin.

.. list-table:: Nets of the trial
   :header-rows: 1

   * - Net
     - Kind
     - Pins
     - Wire
     - Routing
   * - ``revision_bit1``
     - new
     - 2
     - 16.34 um
     - new
   * - ``spare_g30_lo``
     - changed
     - 35
     - 21.42 um
     - whole
   * - ``u_regs._0565_``
     - changed
     - 1
     - 0
     - whole
   * - ``u_regs._0690_``
     - changed
     - 1
     - 0
     - whole

The router's check found as many markers as on the start (107,350, its
markers on the supply shapes).

2 Checks and masks
------------------

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       22 of 22 items passed
    PASS masks: base layers reused; 7 metal and via masks made new (M1 M2 V1 V2 M3 V3 M4), 10 reused
    revision trial: new masks M1 M2 V1 V2 M3 V3 M4, within M1 M2 M3 M4 V1 V2 V3

The frozen check held the base layers, pins, outline and every metal
and via layer outside the four nets. The equivalence check proved the
changed netlist equal to the patched RTL's synthesis. V4 to M9 and every
base layer are reused, against nine new masks in run 37.

.. list-table:: Masks of a REVISION bump
   :header-rows: 1

   * - Layout
     - New masks
     - Run
   * - Release 1.4
     - M1 to M5, V1 to V4
     - 37
   * - Release 1.5
     - M1 to M4, V1 to V3
     - 44

3 Not run
---------

DRC was not drawn on the changed windows (columns 1, 3 and 4 of rows 11
and 12), nor timing, since the trial is not released and its nets are
ties. ``own-spares`` fails on the changed layout, as it must, since it
holds the ties to revision 1. The low tie net of group 30 was routed
again whole and stays on M1 to M3 here, but the tie-net hold and its
check cover only the four REVISION nets.
