.. ======================================================================
.. 52_revision_trial16.rst
.. Metal-only REVISION trial on the slot's layout
.. ======================================================================

Run 52: metal-only trial on the slot's layout
=============================================

The metal-only stage was tried once on the slot's layout of run 50 with
the change of run 44, register map revision 2, in ``build/slot/trial``.
The trial is not released. The target writes the change list from the
start layout, synthesizes the RTL with ``tests/eco_trial14/rtl.patch``,
runs the metal-only stage, then the frozen and equivalence checks of
both metal-change configurations of the slot (``hdr_recon_c_eco.toml``
at 891 MHz and ``hdr_recon_c1g_eco.toml`` at 1 GHz, each with the slot's
limits and feed points), and refuses a new mask outside M1 to M4 and V1
to V3::

    make OUTLINE=slot RUN_SLOT=1 revision-trial

The start passed the metal-only digest check against the slot's own
digest::

    PASS base digest, metal-only start: equal to signoff/base_digest_slot.json; 451299 instances,
      451278 GDS placements, 156 cells, of build/slot/final/hdr_recon.def and build/slot/final/hdr_recon.gds

1 The change
------------

REVISION goes from 1 to 2. Bit 1 takes a spare tie-high (the new net
``revision_bit1``), bit 0 joins the low tie net of spare group 21, and
the tie nets of bits 0 and 1 lose their loads. One spare was used and
four nets rerouted, 40.5 um of wire in all.

.. list-table:: Nets of the change
   :header-rows: 1

   * - Net
     - Kind
     - Pins
     - Wire (um)
   * - ``revision_bit1``
     - new
     - 2
     - 19.67
   * - ``spare_g21_lo``
     - changed, routed whole
     - 35
     - 20.83
   * - ``u_regs._0565_``
     - changed, routed whole
     - 1
     - 0.00
   * - ``u_regs._0690_``
     - changed, routed whole
     - 1
     - 0.00

2 Result
--------

::

    PASS  equiv        6 of 6 items passed (hdr_recon_c_eco)
    PASS  frozen       22 of 22 items passed (hdr_recon_c_eco)
    PASS  equiv        6 of 6 items passed (hdr_recon_c1g_eco)
    PASS  frozen       22 of 22 items passed (hdr_recon_c1g_eco)
    PASS masks: base layers reused; 7 metal and via masks made new (M1 M2 V1 V2 M3 V3 M4), 10 reused
    revision trial: new masks M1 M2 V1 V2 M3 V3 M4, within M1 M2 M3 M4 V1 V2 V3

The metal-change configurations of the slot judge the change with the
slot's die-area goal and feed points (finding DR-35). Only the frozen
and equivalence checks ran; timing, DRC and IR of the changed layout
were not run.
