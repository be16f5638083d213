.. ======================================================================
.. 56_release17_signoff.rst
.. Release 1.7 laid out and signed off at both grades
.. ======================================================================

Run 56: release 1.7 in the slot, signed off at both grades
==========================================================

Run 56 is one new layout of the RTL of ``6cc8066`` (run 55) in the slot,
with the outline, pins, bumps, floorplan and flow of release 1.6, and its
whole sign-off at 891 MHz and 1 GHz with the own checks and the views::

    make signoff SIGNOFF_FLAGS=--record

Both grades read the frozen copy ``build/slot/signoff_input/9da007142373``
and pass, every own check passes, and the frozen input and the build
folder were unchanged at the end. The record check of each grade wrote
its figures to ``runs/signoff.csv`` and compared none::

    SIGNOFF PASS hdr_recon_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hdr_recon_c1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs,
      clock-to-output ordered by corner
    PASS signoff input: build/slot/signoff_input/9da007142373 unchanged
    PASS signoff input: build/slot still holds the signed layout

The flow took about 6 minutes to GDS, the 891 MHz sign-off 35 minutes, the
1 GHz sign-off about as long, and the own checks with the whole 960 x 540
frame about 20 minutes, beside a CI run and DRC draws. The lines of both
grades are in ``runs/signoff_r17.txt`` and the own checks in
``runs/own_checks_r17.txt``.

1 Figures
---------

The main figures are given below beside release 1.6's (runs 51 and 54).
Figures that touch the macros rest on their typical-only views and are
estimates, and the power is that of the bench's workload frame of 48 x 4
tiles.

.. list-table:: Release 1.7 against release 1.6
   :header-rows: 1

   * - Figure
     - Release 1.6, 891 MHz
     - Release 1.6, 1 GHz
     - Release 1.7, 891 MHz
     - Release 1.7, 1 GHz
   * - Setup at SS, functional
     - +149.9 ps
     - +27.9 ps
     - +147.7 ps
     - +25.7 ps
   * - Setup at SS, scan shift, D pins and outputs
     - +6.92 ns, +6.49 ns
     - same
     - +6.93 ns, +6.50 ns
     - same
   * - Hold at SS and FF, both modes
     - +26.8 ps, +9.1 ps
     - same
     - +10.7 ps, +3.2 ps
     - same
   * - Workload power at TT (estimate)
     - 98.09 mW
     - 103.37 mW
     - 97.81 mW
     - 103.05 mW
   * - Standard-cell part
     - 18.45 mW (goal 19.5)
     - 20.68 mW (goal 21.9)
     - 18.17 mW (goal 19.5)
     - 20.36 mW (goal 21.9)
   * - Static IR drop, VDD and VSS
     - 1.22%, 1.82%
     - 1.31%, 1.94%
     - 1.31%, 1.81%
     - 1.44%, 1.94%
   * - ``clk`` insertion delay and skew at SS, 29 macro pins included (own
       check, sign-off's parasitics)
     - 298.6 ps, 38.8 ps
     - same
     - 284.3 ps, 49.0 ps
     - same
   * - ``clk_ctrl`` insertion delay and skew at SS (own check)
     - 295.8 ps, 10.6 ps
     - same
     - 271.5 ps, 8.3 ps
     - same
   * - SLVT share of placed logic cells
     - 2.1% (1,810)
     - same
     - 2.5% (2,119)
     - same
   * - Placed cells and cell area, taps aside (goal 14,916 um2)
     - 87,780, 14,657.8 um2
     - same
     - 85,471, 14,468.7 um2
     - same
   * - Hold buffers (area table)
     - 7,075
     - same
     - 3,802
     - same
   * - Placed utilization, at the start and placed
     - 62.6%, 69.44%
     - same
     - 62.5%, 69.00%
     - same
   * - Synthesized cells
     - 71,365
     - same
     - 71,422
     - same
   * - Compare points on random cycles in the RTL check
     - 719 of 66,876
     - 432
     - 724 of 66,841
     - 434
   * - Coverage, mutants
     - 99.9% lines, 99.2% branches, 30/30, 20/20
     - same
     - 99.9% lines, 99.3% branches, 30/30, 20/20
     - same

The tile rates (19.78 and 21.47 cycles a tile), the bench's frame times
and the whole 960 x 540 frame (20.97 cycles a tile, 2,397,600 beats equal
to the reference model) are those of release 1.6. The scan chains hold
21,376 flops, 1,336 in each of the 16 chains, with 110 spare flops; the
spares and the REVISION ties are those of release 1.6 (1,276 cells, 55
groups and 44 macro-edge clusters). The technology rules are met (0 of
27,205 trunk shapes below M6 off pin access, 0 unpadded sides of 46,534
pin-dense cells, 0 shapes on 739 reserved tracks). The crossings check
passes 10 of 10 items at both grades and prints the four ``other``
entries as not verified.

The worst setup path at SS at both grades runs from the frame copy of the
width in the fetch unit to the estimator's control, and the worst hold
path at FF is the ``scan_in[8]`` port into a scan input of the window
store, +3.2 ps, against +9.1 ps in release 1.6. The flow placed 3,802
hold buffers against release 1.6's 7,075. The new RTL adds 57 cells to
synthesis; the lower count of hold buffers was not traced further.

From the flow's own extraction at 1 GHz, the final stage gave setup +30.2
ps and hold +5.7 ps at FF. The window read clocks arrive 6.1 to 15.5 ps
before the register mean at SS, and the read clock gates' enables keep
301.1 ps or more (release 1.6: 12.0 to 19.9 ps early, 182.4 ps).

2 DRC draws
-----------

Beside the default draw of each grade, seeds of the DRC check were drawn
on the same frozen input, two side by side::

    signoff run signoff/hdr_recon_c.toml --only drc --seed N \
        -D build=build/slot/signoff_input/9da007142373 --out DIR

No draw found a marker beyond a stock block's. The ten draws reach 311
of the 456 windows, and the 145 that none reached, most of them over the
macros, are listed in ``runs/drc_windows17.txt`` (generated by
``scripts/drc_windows.py``).

.. list-table:: DRC draws on release 1.7's layout
   :header-rows: 1

   * - Draw
     - Markers beyond a stock block's
     - New windows
     - Windows covered
   * - default (both grades)
     - 0
     - 92
     - 92
   * - seeds 1 to 3
     - 0
     - 63, 46, 37
     - 238
   * - seeds 4 to 6
     - 0
     - 24, 15, 15
     - 292
   * - seeds 7 to 9
     - 0
     - 9, 7, 3
     - 311

3 Metal-only trial
------------------

The REVISION-2 trial of run 52 was run again on this layout, from the
new slot digest, in ``build/slot/trial``::

    make OUTLINE=slot RUN_SLOT=1 revision-trial

It is not released. The start passed the metal-only digest check, the
stage used one spare tie-high of group 30 and rerouted four nets
(``revision_bit1``, new; ``spare_g30_lo``, with its wire kept;
``u_regs._0593_`` and ``u_regs._0612_``, routed whole; 23.8 um of
wire), and both metal-change configurations of the slot passed with
those nets given to their ``[frozen]`` tables::

    PASS base digest, metal-only start: equal to signoff/base_digest_slot.json; 455232 instances,
      455211 GDS placements, 157 cells
    PASS  equiv        6 of 6 items passed, 189 s      (hdr_recon_c_eco)
    PASS  frozen       22 of 22 items passed, 264 s    (hdr_recon_c_eco)
    PASS  equiv        6 of 6 items passed, 182 s      (hdr_recon_c1g_eco)
    PASS  frozen       22 of 22 items passed, 260 s    (hdr_recon_c1g_eco)
    PASS masks: base layers reused; 7 metal and via masks made new (M1 M2 V1 V2 M3 V3 M4), 10 reused

Only the frozen and equivalence checks ran on the changed layout; its
timing, DRC and IR were not run.

4 Not run
---------

The base outline was not built at this commit. The whole 960 x 540 frame
ran on the RTL at the bench's clock only, and its power was not
measured.
