.. ======================================================================
.. 37_eco_trial14.rst
.. Metal-only trial on the release 1.4 layout
.. ======================================================================

Run 37: metal-only trial on the release 1.4 layout
==================================================

The metal-only stage was tried once on the release 1.4 layout with a
scratch change, register map revision 2, in ``build/trial14``. The trial
is not released. The change moves REVISION bits 0 and 1 onto the spares
beside their tie cells (``tests/eco_trial14/changes.eco``), and the RTL
it is proved against sets ``VALUE`` of ``hdr_revision`` to 2
(``tests/eco_trial14/rtl.patch``)::

    make eco-synth ECO_RTL_PATCH=tests/eco_trial14/rtl.patch ECO_BUILD=build/trial14
    make metal-eco ECO_CHANGES=tests/eco_trial14/changes.eco ECO_DIR=build/trial14/metal_eco
    signoff run signoff/hdr_recon_eco.toml --only frozen,equiv --out build/signoff/trial14

The start passed the metal-only digest check against the digest of the
release 1.4 layout (``signoff/base_digest.json``, 628,291 instances)::

    PASS base digest, metal-only start: equal to signoff/base_digest.json; 628291 instances,
    628270 GDS placements, 169 cells

1 The change
------------

Bit 0's two loads (``u_regs._4141_`` B2 and B3) joined the low tie net of
group 30, beside the bit's tie-high, and bit 1's load (``u_regs._4191_``
C2) took ``spare_g31_tiehi``, 3.6 um from it. The stage routed four nets
and kept the wire of the tie net that only gained pins.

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
     - 3.64 um
     - new
   * - ``spare_g30_lo``
     - changed
     - 35
     - 13.08 um
     - kept
   * - ``u_regs._0485_``
     - changed
     - 1
     - 0
     - whole
   * - ``u_regs._0525_``
     - changed
     - 1
     - 0
     - whole

The router's check found as many markers as on the start (107,350, its
tile-edge markers). The frozen check (22 items) found no change outside
the four nets with the base layers, pins, outline and every metal and via
layer held, and the equivalence check passed between the patched RTL's
synthesis and the changed netlist (6 items). ``own-spares`` on the changed
layout lists the moved bits as faults, as it must, since it holds the ties
to the release's revision 1.

2 Masks
-------

Nine metal and via masks are new, M1 to M5 and V1 to V4, and the base
layers and V5 to M9 are reused (``make base-masks``). M5 and V4 changed
only by the removal of one M5 piece: the release routed bit 1's tie net
``u_regs._0485_`` up to M5, and a net that loses its last load is removed
whole. A first change list, which cut bit 1's tie and drove the same net
from the spare tie-high, made the same nine masks new, since that net
was then routed again whole within the M4 cap. A REVISION bump on this
layout therefore makes M5 and V4 new as well; tie nets held to M4 in the
base layout would keep them.

3 Not run
---------

DRC was not drawn on the changed windows (columns 1, 2 and 4 of row 12),
nor timing, since the trial is not released and its nets are ties.
