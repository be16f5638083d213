.. ======================================================================
.. 7_signoff.rst
.. Final layout and whole sign-off
.. ======================================================================

Run 7: slew margin and the final layout
=======================================

Slew is now repaired with a 10% margin before and after hold repair, on
global routes and in the ECO. ``make gds`` rebuilt the frozen design from
the committed files, and ``signoff run signoff/hdr_recon.toml --record``
took 20 minutes on twelve cores::

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           drop/VDD 1.9709 % (at most 3), drop/VSS 2.6216 % (at most 3)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS hdr_recon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 6 against run 7
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup, SS (ps)
     - +71.6
     - +70.3
   * - Hold, SS / FF (ps)
     - +18.2 / +6.0
     - +18.1 / +7.8
   * - Slew pins over 320 ps at SS
     - 2
     - 0
   * - Placed cells
     - 81,418
     - 81,420
   * - Clock latency / skew (ps)
     - 316 / 28
     - 315 / 28
   * - IR drop VDD / VSS
     - 1.97% / 2.62%
     - 1.97% / 2.62%

The project's own checks (``runs/own_checks.txt``) pass the Vt mix
(SLVT 2.5%), the outline (52.5%, 1.250), skew (31 ps), scan chains and
shift through all 16 chains, and the four-state reset check on RTL and
netlist. They still fail the core insertion delay at SS (351 ps against
350, with the 5% late derate) and rule 1 of the compliance report (197
clock trunk shapes below M6, ``runs/rules_report.txt``). Both stand in
``signoff/pending``, so the block is not signed off. DRC ran on 100 of the
die's 500 windows, as the command samples them.
