.. ======================================================================
.. 25_eco_trial.rst
.. Metal-only trial on the release 1.2 layout
.. ======================================================================

Run 25: metal-only trial on the release 1.2 layout
==================================================

The metal-only stage (``doc/eco.rst``) was tried on a deliberate small
change in a scratch build, ``build/trial``. The trial is not released.
Its start is the release 1.2 final layout, the first with the four-beat
merge input skid and luma queue (commit ``84d19a2``) and with spare
cells, copied with its synthesis and spare record from the main build and
not rebuilt. ``signoff/base_digest.json`` holds the digest of that layout
(627,231 instances, 158 GDS cells with base shapes, 627,210 placements of
them in the top cell). An earlier trial on the layout of commit
``6329167``, from before the skid change, took the same change, and its
figures are not repeated here.

``make base-digest-check`` on the copy passed::

    PASS base digest: equal to signoff/base_digest.json; 627231 instances, 627210 GDS placements,
    158 cells, of build/final/hdr_recon.def and build/final/hdr_recon.gds

The change
----------

Bit 0 of the first output buffer's write data (``wd_in[0]`` of
``u_merge.u_output.g_sram[0]``) is stored XORed with a new register of the
write-word parity, ``word_parity <= write_word[0]`` on the ungated core
clock (``tests/cases/eco_trial/rtl.patch``, unchanged). It takes a flop,
an XOR and the path into a macro input, and the macro's 50 ps of hold
calls for a delay cell. The change list
(``tests/cases/eco_trial/changes.eco``) takes the flop's D from the
inverted output of ``write_word[0]`` (``u_merge._00001_``, the same name
as before), so that the spare's QN is the parity, with no inverter. The
net into ``wd_in[0]`` is ``net10101`` in the new netlist, and that is the
only name of the list that changed.

``make eco-synth`` synthesized the patched RTL into ``build/trial/syn``
(71,313 cells, 21,267 registers, one more than the release's 21,266).
``make metal-eco`` then ran in 61 s on four cores. The stage's report::

    parity  spare_g54_dff1  SDFHx1_ASAP7_75t_L   236.385 184.005  24.91  clk
    mix     spare_g45_xor   XOR2x1_ASAP7_75t_L   222.588 155.925   8.04  -
    late    spare_g45_hb4   HB4xp67_ASAP7_75t_L  224.505 155.925   8.46  -
    spares used 3, nets rerouted 7 (5 changed, 2 new), wirelength 98.78 um

The flop went to group 54, 24.9 um from the pins that it serves, where
the earlier layout had a free flop on ``clk`` in group 53. The seven
nets are listed in the table below with their wire after the change.

.. list-table:: Nets rerouted
   :header-rows: 1

   * - Net
     - Kind
     - Pins
     - Wire (um)
   * - ``eco_mixed_bit`` (XOR to delay cell)
     - new
     - 2
     - 1.62
   * - ``eco_mixed_bit_late`` (delay cell to ``wd_in[0]``)
     - new
     - 2
     - 8.61
   * - ``net10101`` (gained the XOR's A, lost ``wd_in[0]``)
     - changed
     - 2
     - 4.27
   * - ``u_merge._00001_`` (gained the flop's D)
     - changed
     - 7
     - 27.56
   * - ``spare_g54_dff1_scan_q`` (gained the XOR's B)
     - changed
     - 3
     - 42.20
   * - ``spare_g45_lo`` (two inputs cut)
     - changed
     - 28
     - 7.62
   * - ``spare_g54_lo`` (one input cut)
     - changed
     - 30
     - 6.91

The router's check of the spliced DEF found 107,350 markers, all minimum
area on the VDD and VSS straps, and its report is byte for byte that of
the start. dont_touch was set again on the 1,313 spares not used. A
second run (``build/trial/metal_eco_again``) gave the same DEF and report
byte for byte.

Sign-off
--------

``signoff/hdr_recon_eco.toml`` points into the trial build and freezes
the base layers, outline, pins and M1 to M9 and V1 to V9 against the
release's final DEF (``build/final/hdr_recon.def``), excepting the seven
nets by name. Every group ran with ``-j 4`` and its own folder.

.. code-block:: sh

   signoff run signoff/hdr_recon_eco.toml -j 4 --only frozen,equiv --out build/trial/signoff_logic
   signoff run signoff/hdr_recon_eco.toml -j 4 --only slack,clocks,electrical,parasitics,corners,sdc,constrained,placement,routing,lvs --out build/trial/signoff_layout
   signoff run signoff/hdr_recon_eco.toml -j 4 --only drc --out build/trial/signoff_drc

::

    PASS  frozen       22 of 22 items passed, 270 s
            note: layer/M1: frozen.except allows 5 changes
            note: layer/M2: frozen.except allows 7 changes
            ...
            note: layer/M6: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 346 s
    PASS  electrical   13 of 13 items passed, 1385 s
    PASS  parasitics   3 of 3 items passed, 1397 s
    PASS  corners      11 of 11 items passed, 1398 s
    PASS  slack        45 of 45 items passed, 1400 s
    PASS  routing      6 of 6 items passed, 1702 s
    PASS  constrained  19 of 19 items passed, 2509 s
    PASS  clocks       16 of 16 items passed, 2509 s
    PASS  sdc          20 of 20 items passed, 2510 s
    PASS  drc          3 of 3 items passed, 2086 s
            note: the deck ran on 100 of the die's 500 windows; --seed draws others
            note: 35706 markers lie in 14 rules that stock blocks break too, and are not judged

The frozen check gave ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 7, equal to
the nets that the change touched. Every one of its 22 items had 0 changes
outside the excepted nets: base layers, pins, outline, each metal and via
layer, and no excepted name went unused. The excepted changes reach from
M1 to M6 and V1 to V5. Equivalence proved 478 outputs, the next states of
21,372 registers and memory words, the clocks and resets of 21,267
registers and 2,463 macro inputs against the patched RTL's synthesis,
with ``scan_en`` held at 0.

The worst slacks of the block did not move. The start's figures below
come from the release layout's own sign-off (``signoff/hdr_recon.toml`` on
the same final DEF). Its timing folder was emptied by a later sign-off run before the start's
hold at the next scan input was read, so that figure is missing.

.. list-table:: Start and trial, sign-off parasitics
   :header-rows: 1

   * - Figure
     - Start
     - Trial
   * - Setup at SS, func, worst
     - +71.0 ps
     - +71.0 ps
   * - Hold at SS, TT and FF, worst
     - +25.1, +15.5 and +9.6 ps
     - +25.1, +15.5 and +9.6 ps
   * - Setup at SS, shift, worst
     - +6.485 ns
     - +6.485 ns
   * - Clock insertion delay at SS (worst of both clocks), skew, slew
     - 248.2 ps, 27.6 ps, 38.9 ps
     - 248.2 ps, 27.6 ps, 38.9 ps
   * - Setup into ``wd_in[0]`` at SS
     - +856.9 ps (from ``first_half[0]``)
     - +716.1 ps (from the spare flop)
   * - Hold into ``wd_in[0]`` at SS and FF
     - +87.8 and +17.6 ps (from ``first_half[0]``)
     - +151.3 and +47.4 ps (from the spare flop)
   * - Setup and hold into the spare flop's D, SS and FF
     - none
     - +947.2 ps at SS, hold +65.1 and +26.5 ps
   * - Hold at the next scan input after the spare flop, SS and FF
     - not read
     - +83.9 and +31.5 ps
   * - Hold at the spare flop's own scan input, FF
     - not read
     - +20.2 ps

The change list carried one HB4 from the start, for the macro's 50 ps of
hold. With it the path into ``wd_in[0]`` held by +47.4 ps at FF, 30 ps
more than the release's path from ``first_half[0]``.

Own checks
----------

The project's own checks ran on the trial's DEF
(``CHECK_DEF=build/trial/metal_eco/hdr_recon.def``,
``CHECK_DIR=build/trial/checks``). The rule report passed::

    PASS tech rules: 0 trunk shapes below M6 off pin access of 27324, 0 unpadded sides of
    46523 dense cells, 0 shapes on 781 reserved M7 tracks

The clock checks passed in both modes at every corner, on parasitics
extracted from the routed wires. The table below sets them beside those
of the release layout, which read sign-off's extraction, so a few
picoseconds between the two columns come from the extraction.

.. list-table:: Clock checks, core clock and control clock
   :header-rows: 1

   * - Corner
     - Release (sign-off parasitics)
     - Trial (routed wires)
   * - SS
     - 278 ps, skew 39 ps; 272 ps, skew 12 ps
     - 277 ps, skew 40 ps; 269 ps, skew 12 ps
   * - TT
     - 219 ps, skew 32 ps; 212 ps, skew 11 ps
     - 214 ps, skew 29 ps; 209 ps, skew 11 ps
   * - FF
     - 188 ps, skew 28 ps; 180 ps, skew 11 ps
     - 185 ps, skew 27 ps; 178 ps, skew 11 ps

``own-spares`` now takes the stage's plan. With
``SPARES_USED=build/trial/metal_eco/plan.txt`` it passed on the trial,
and without it, it failed with six faults, one for each pin of a used
spare that left its tie::

    PASS spares: 1316 cells (1.46%), 141.0 um2, 57 groups and 44 edge clusters, 114 clock sinks,
    0.64 uW at TT, every site within 19.7 um, 3 used by a change, 0 faults

    spare_g45_hb4/A on eco_mixed_bit, not its tie
    spare_g45_hb4/Y drives eco_mixed_bit_late
    spare_g45_xor/A on net10101, not its tie
    spare_g45_xor/B on spare_g54_dff1_scan_q, not its tie
    spare_g45_xor/Y drives eco_mixed_bit
    spare_g54_dff1/D on u_merge._00001_, not its tie
    FAIL spares: ... 0 used by a change, 6 faults

On the release layout it passed without the plan (0 faults). It failed as
it should on three bad inputs: a plan without the delay cell (its two
pins reported), the plan on the release layout (three spares listed as
used but on their ties) and the trial DEF with the used XOR moved by one
site (``spare_g45_xor moved to (222318, 155790) FS``).

Refusal of a start that differs
-------------------------------

A copy of the release layout was made with one filler, ``FILLER_0_10`` at
(2.700, 2.160) um, moved by one site to (2.754, 2.160) in both the DEF
(one line edited) and the GDS (its placement in the top cell moved by
0.054 um with KLayout). ``make metal-eco`` with ``ECO_START_DIR`` on that
copy stopped before any change::

    instance list differs in 1 rows and 1 bands of 10 um
    GDS top: base-layer hash of the placements differs
    in a changed row and band: FILLER_0_10 FILLER_ASAP7_75t_L (2.754, 2.160) N
    ...
    and 53 more in changed rows and bands
    row at y 2.160 um
    FAIL base digest: 2 differences from signoff/base_digest.json; 627231 instances, ...
    metal eco: the start is not the digested release; nothing changed

The kit's DRC deck passed on the trial's GDS: no wire, via or pin of the
database is missing from the GDS, and the 35,706 markers lie in the 14
rule classes that stock blocks break too, as many as the release's own
sign-off found. The command checks 100 of the die's 500 windows of 10 um.
The seven nets cross 9 windows, and the draw held one of them (column
22, row 17, on the flop's D net and scan-out net, placed by
``scripts/drc_windows.py``). The XOR, the delay cell and the new nets by
the macro pin were not in a checked window.

Not run
-------

The trial was not simulated, since the testbench expects the released
function and would fail on the changed bit. Power, IR drop, the
gate-level simulation and the scan shift simulation were not run on it,
nor were the own checks of outline, threshold voltage, scan chains and X
propagation. Antenna is not applicable on this kit. Eight of the nine
DRC windows of the change went unchecked, and no further draw was run.
The patched RTL was synthesized on four threads, where the release's
synthesis ran on eight. The change was not tried without its delay cell,
and the stage was tried on one change only.
