.. ======================================================================
.. eco_trial.rst
.. Trial of the metal-only stage on the spare cells
.. ======================================================================

Trial of the metal-only change stage
====================================

The metal-only stage (``doc/eco.rst``) was tried once on a deliberate
small change in a scratch build, ``build/trial``. The trial is not
released. Its start is the final layout of commit ``6329167`` (the first
layout with spare cells), rebuilt here by ``make gds`` from the branch.
That rebuild gave a DEF byte for byte equal to the one of the main build.
Its GDS differed only in the header date, and the base-layer digest of
either GDS is the same. ``signoff/base_digest.json`` was written from it
(633,902 instances, 164 GDS cells with base shapes, 633,881 placements of
them in the top cell).

The change
----------

Bit 0 of the first output buffer's write data (``wd_in[0]`` of
``u_merge.u_output.g_sram[0]``) is stored XORed with a new register of the
write-word parity, ``word_parity <= write_word[0]`` on the ungated core
clock (``tests/cases/eco_trial/rtl.patch``). It takes a flop, an XOR and
the path into a macro input, whose 50 ps hold called for a delay cell. The
change list (``tests/cases/eco_trial/changes.eco``) takes the flop's D
from the inverted output of ``write_word[0]``, so that the spare's QN is
the parity, with no inverter. ``make eco-synth`` synthesized the patched
RTL into ``build/trial/syn`` (70,587 cells, 20,753 registers, one more
than the release's synthesis). ``make metal-eco`` then ran in 58 s on two
cores. The stage's report::

    parity  spare_g53_dff1  SDFHx1_ASAP7_75t_L   209.115 184.005   6.57  clk
    mix     spare_g45_xor   XOR2x1_ASAP7_75t_L   222.588 155.925  17.04  -
    late    spare_g45_hb4   HB4xp67_ASAP7_75t_L  224.505 155.925   8.46  -
    spares used 3, nets rerouted 7 (5 changed, 2 new), wirelength 81.64 um

The seven nets are the two new ones (``eco_mixed_bit``,
``eco_mixed_bit_late``), the nets that gained a pin (``net9763`` at the
XOR, ``u_merge._00001_`` at the flop's D, the flop's scan-out
``spare_g53_dff1_scan_q`` at the XOR) and the two groups' tie nets, from
which three inputs were cut. The router's check of the spliced DEF found
107,350 markers, all minimum-area marks on the supply straps, as on the
start. dont_touch was set again on the 1,313 spares not used. A second run
gave the same DEF byte for byte.

Sign-off
--------

``signoff/hdr_recon_eco.toml`` points into the trial build and freezes
the base layers, outline, pins and M1 to M9 and V1 to V9 against the
start's DEF, excepting the seven nets by name. The logic and layout groups
were run as below.

.. code-block:: sh

   signoff run signoff/hdr_recon_eco.toml --only frozen,equiv --out build/trial/signoff_logic
   signoff run signoff/hdr_recon_eco.toml -j 6 --only slack,clocks,electrical,parasitics,corners,sdc,constrained,placement,routing,antenna,lvs --out build/trial/signoff_layout
   signoff run signoff/hdr_recon_eco.toml -j 4 --only drc --out build/trial/signoff_drc

::

    PASS  equiv        6 of 6 items passed, 172 s
    PASS  frozen       22 of 22 items passed, 234 s
        note: layer/M1: frozen.except allows 6 changes
        note: layer/M2: frozen.except allows 7 changes
        ...
    PASS  slack        45 of 45 items passed, 760 s
    PASS  routing      6 of 6 items passed, 1163 s
    PASS  lvs          7 of 7 items passed, 566 s

The frozen check gave ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 7, equal to
the nets that the change touched. Every item had 0 changes outside the
excepted nets: base layers, pins, outline and each metal and via layer.
Equivalence proved 478 outputs, 20,859 next states, the clocks and resets
of 20,753 registers and 2,463 macro inputs against the patched RTL's
synthesis, with ``scan_en`` held at 0.

All ten layout and timing checks passed (antenna is not applicable
on this kit), and the worst slacks of the block did not move. Slack and
clocks were also run on the start with ``signoff/hdr_recon.toml``
(``--only slack,clocks --out build/trial/signoff_start``, both passing)
for the figures before the change, which the table below compares.

.. list-table:: Start and trial, sign-off parasitics
   :header-rows: 1

   * - Figure
     - Start
     - Trial
   * - Setup at SS, func, worst
     - +53.7 ps
     - +53.7 ps
   * - Hold at SS and FF, worst
     - +21.4 ps and +6.4 ps
     - +21.4 ps and +6.4 ps
   * - Setup at SS, shift, worst at a register
     - +6.91 ns
     - +6.91 ns
   * - Setup into ``wd_in[0]`` at SS
     - +858.2 ps
     - +725.0 ps
   * - Hold into ``wd_in[0]`` at FF
     - +13.9 ps (from ``first_half[0]``)
     - +55.7 ps (from the spare flop)
   * - Hold into the spare flop's D at FF
     - none
     - +23.8 ps
   * - Hold at the next scan input after the spare flop, FF
     - +13.0 ps
     - +32.8 ps
   * - Core insertion delay at SS, skew
     - 259.8 ps, 19.7 ps
     - 259.8 ps, 19.7 ps
   * - Clock slew at TT
     - 38.3 ps
     - 38.3 ps
   * - Wire of the rerouted nets
     - none
     - 81.6 um over 7 nets

The change list carried one HB4 from the start, for the macro's 50 ps
of hold. With it, sign-off gave +55.7 ps at FF and +162.5 ps at SS into
the macro input, so no further delay cell was needed. The change was not
tried without it.

The project's own checks were rerun on the trial's DEF
(``CHECK_DEF=build/trial/metal_eco/hdr_recon.def``,
``CHECK_DIR=build/trial/checks``). The rule report passed (0 trunk shapes
below M6 off pin access of 25,621, 0 unpadded sides of 46,054 dense
cells, 0 shapes on 781 reserved M7 tracks), and the clock checks passed in
both modes at SS, TT and FF on parasitics extracted from the routed wires
(core clock 289 ps at SS, skew 37 ps; control clock 283 ps, skew 9 ps).
``own-spares`` failed with six faults, one for each pin of a used spare
that has left its tie. That check holds the release to its placement
record and has no list of the spares that a change uses.

Refusal of a start that differs
-------------------------------

A copy of the start was made with one filler, ``FILLER_0_10`` at
(2.700, 2.160) um, moved by one site to (2.754, 2.160) in both the DEF
(one line edited) and the GDS (its placement in the top cell moved by
0.054 um with KLayout). ``make metal-eco`` with
``ECO_START_DIR`` on that copy stopped before any change::

    instance list differs in 1 rows and 1 bands of 10 um
    GDS top: base-layer hash of the placements differs
    in a changed row and band: FILLER_0_10 FILLER_ASAP7_75t_L (2.754, 2.160) N
    ...
    FAIL base digest: 2 differences from signoff/base_digest.json; 633902 instances, ...
    metal eco: the start is not the digested release; nothing changed

The kit's DRC deck passed on the trial's GDS (``--only drc``): no wire,
via or pin of the database is missing from the GDS, and the 34,152
markers lie in the 13 rule classes that stock blocks break too. The
command samples 100 of the die's 500 windows, and whether one of them
covered the changed nets was not determined.

Not run
-------

The trial was not simulated, since the testbench expects the released
function and would fail on the changed bit. Power, IR drop, the gate-level
simulation and the scan shift simulation were not run on it. The stage was tried on one change only, with three
spares that lie within 17 um of their anchors.
