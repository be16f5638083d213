.. ======================================================================
.. 51_slot_signoff.rst
.. The slot's layout signed off at both grades
.. ======================================================================

Run 51: the slot's sign-off
===========================

Run 51 is the whole sign-off of the slot's layout, the layout of run 50 C
built from ``b9130b7``, at 891 MHz (``signoff/hdr_recon_c.toml``) and at
1 GHz (``signoff/hdr_recon_c1g.toml``), with the own checks and the
views. Both grades read the frozen copy
``build/slot/signoff_input/be28ee8f1c4b`` and ran with ``--record``.
Both pass, and every own check passes.

1 What ran
----------

The whole sign-off was started with::

    make OUTLINE=slot signoff SIGNOFF_FLAGS=--record

The 891 MHz run was stopped by the machine's memory limit after its
equivalence check, while three DRC draws, a CI run and the metal-only
trial of run 52 ran beside it::

    PASS  equiv        6 of 6 items passed, 278 s
    Killed

The target went on with the 1 GHz grade, the own checks and the views,
and every one of them passed. It then ended with exit 2 because of the
stopped run. The frozen input and the build folder were unchanged at the
end::

    SIGNOFF PASS hdr_recon_c1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs,
      clock-to-output ordered by corner
    PASS signoff input: build/slot/signoff_input/be28ee8f1c4b unchanged
    PASS signoff input: build/slot still holds the signed layout

The 891 MHz grade was then run again with its own command, on the same
frozen input, and passed in about 42 minutes::

    signoff run signoff/hdr_recon_c.toml --record \
        -D build=build/slot/signoff_input/be28ee8f1c4b --out build/slot/signoff/hdr_recon_c

    SIGNOFF PASS hdr_recon_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check of each grade wrote 20 figures to ``runs/signoff.csv``
and compared none. The
own checks read the clock tree on the layout's own extraction of its
routed wires, because the 891 MHz run that writes the parasitics they
read had been stopped. Their lines are in ``runs/own_checks_r16.txt``,
and the sign-off's in ``runs/signoff_r16.txt``.

2 Figures
---------

The main figures of both grades are given below beside release 1.5's
(runs 43 and 47). Figures that touch the macros rest on their
typical-only views and are estimates, and the power is that of the
bench's workload frame of 48 x 4 tiles.

.. list-table:: Release 1.6 against release 1.5 at both grades
   :header-rows: 1

   * - Figure
     - Release 1.5, 891 MHz
     - Release 1.5, 1 GHz
     - Release 1.6, 891 MHz
     - Release 1.6, 1 GHz
   * - Setup at SS, functional
     - +155.1 ps
     - +33.1 ps
     - +149.9 ps
     - +27.9 ps
   * - Setup at SS, scan shift, D pins and outputs
     - +6.95 ns, +6.54 ns
     - same
     - +6.92 ns, +6.49 ns
     - same
   * - Hold at SS and FF, both modes
     - +23.7 ps, +7.8 ps
     - same
     - +26.8 ps, +9.1 ps
     - same
   * - Workload power at TT (estimate)
     - 97.84 mW
     - 103.08 mW
     - 98.09 mW
     - 103.37 mW
   * - Standard-cell part
     - 18.20 mW (goal 19.5)
     - 20.40 mW (goal 21.9)
     - 18.45 mW (goal 19.5)
     - 20.68 mW (goal 21.9)
   * - Static IR drop, VDD and VSS
     - 1.21%, 1.43%
     - 1.34%, 1.53%
     - 1.22%, 1.82%
     - 1.31%, 1.94%
   * - ``clk`` insertion delay and skew at SS (own check)
     - 286.8 ps, 48.1 ps
     - same
     - 292.4 ps, 40.0 ps
     - same
   * - ``clk_ctrl`` insertion delay and skew at SS (own check)
     - 272.1 ps, 6.5 ps
     - same
     - 290.2 ps, 11.5 ps
     - same
   * - SLVT share of placed logic cells
     - 2.4% (2,174)
     - same
     - 2.1% (1,810)
     - same
   * - Placed cells and cell area, taps aside
     - 92,420, 14,915.9 um2
     - same
     - 87,780, 14,657.8 um2
     - same
   * - Placed utilization
     - 62.56%
     - same
     - 69.44%
     - same
   * - Tile rates, coherent and incoherent (cycles a tile)
     - 19.78, 21.47
     - same
     - 19.78, 21.47
     - same
   * - DRC windows of the default draw
     - 100 of 500, none beyond a stock block's markers
     - same
     - 92 of 456, none beyond a stock block's markers
     - same

The slot's bounds hold: 87,780 cells against 93,344 and 14,657.8 um2
against 14,916 um2, 69.44% placed against 75%. The worst setup path at
SS is the same at both grades and runs into the candidate stage of the
estimator::

    pass setup/func/SS : 0.027862 ns (at least 0), u_fetch.cfg_width[0]$_SDFF_PP0_/QN to
      u_me.u_cand.cand_s2[8]$_DFFE_PP_/D

Hold is worst at FF on the write data of window file 6 (+9.1 ps), and
the port registers of ``clk`` lie within 18.3 ps of the mean arrival in
scan shift and 12.3 ps in the functional mode. The clock-pin slew is at
most 38.9 ps at TT. The models give a minimum period of 969.8 ps at SS
(``hdr_recon_SS.lib``), inside the 1 GHz period.

The standard-cell part rose by 0.25 mW at 891 MHz and 0.28 mW at 1 GHz
against release 1.5 and keeps 1.05 mW and 1.22 mW to its goals. Its
split by kind is given below (``runs/power_table_r16_891.txt`` and
``runs/power_table_r16_1g.txt``). The 110 spare flops, now on ungated
clocks, take 0.12 mW at 891 MHz and 0.14 mW at 1 GHz.

.. list-table:: Standard-cell part by kind at TT (mW)
   :header-rows: 1

   * - Kind
     - 891 MHz
     - 1 GHz
   * - Clock tree
     - 4.41
     - 4.95
   * - Registers, gated and free-running
     - 6.88, 2.32
     - 7.72, 2.60
   * - Combinational cells
     - 4.66
     - 5.23
   * - Leakage
     - 0.18
     - 0.18
   * - Total
     - 18.45
     - 20.68

The VDD drop is close to release 1.5's, while the VSS drop rose by about
a quarter, worst at window macro 1 as in release 1.5. At 1 GHz::

    pass drop/VDD : 1.3057 % (at most 3), 9.14 mV at u_me.u_window.g_macro[4].u_rf.u_macro (41.06, 34.224)
    pass drop/VSS : 1.9386 % (at most 3), 13.6 mV at u_me.u_window.g_macro[1].u_rf.u_macro (6.34, 67.44)

Both grades drew the same 92 windows of the default draw, with clips of
equal content and the same stock markers. The deck found 33,564
markers in 16 rules that stock blocks break too, against 34,540 in 13
rules on release 1.5, and none beyond them. Equivalence of the final
netlist with the RTL proved every compare point but 719 at 891 MHz and
432 at 1 GHz, which rest on 20,000 random cycles (429 and 754 in release
1.5).

3 Not run
---------

The further DRC seeds on the slot are run 53, and the windows that no
draw reaches are listed there. The release bars and the release from a
clean clone are run 54. The window read clocks against the register
mean come from the flow's final reports, which were not read for this
record, since the own clock check does not report them. The metal-only trial on this layout (run 52) is not
part of the sign-off. The whole 960 x 540 frame ran on the RTL at the
bench's clock only, and its power was not measured.
