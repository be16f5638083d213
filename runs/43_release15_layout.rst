.. ======================================================================
.. 43_release15_layout.rst
.. Release 1.5 layout signed off at both grades
.. ======================================================================

Run 43: the release 1.5 layout
==============================

The release 1.5 layout is run 42's flow at 1 GHz with two additions, on
the RTL of ``95b9d85``:

- The ECO stage takes SLVT data cells back to their LVT twins, most slack
  first, unless setup would fall under 30 ps (``flow/eco.tcl``). The
  clock tree keeps its SLVT cells.
- The four REVISION tie nets are held to M2 and M3 before the detailed
  route (``flow/route.tcl``), so that a metal-only bump of REVISION makes
  no mask above M4 and V3 new.

The layout was built with ``make gds`` in a build folder of its own. The
timing, layout, power and goal checks of both grades then ran on it with
``--record``, each into its own folder::

    signoff run signoff/hdr_recon.toml --record \
        --only lock,design,bench,size,placement,routing,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,power,goals
    signoff run signoff/hdr_recon_1g.toml --record --only (the same list)

Both runs read the same final DEF. The whole sign-off, the own checks and
the views of this layout are those of the release run (run 47).

1 Flow
------

The ECO stage found the layout as run 42 did and then took 5,948 of the
6,757 SLVT data cells back to LVT::

    eco: setup 59.5 ps, hold 2.1 ps, 2 slow clock drivers, 0 limit misses
    eco: 5948 of 6757 SLVT data cells back to LVT, setup 31.3 ps, hold 8.1 ps

The Vt check on the final DEF gives::

    PASS vt mix: SLVT 2174 of 92420 placed logic cells (2.4%), LVT 90246, RVT 0; 1.7% of 624749
      with taps, fill and decap; limit 35%

The four tie nets stay on M1 to M3, where bits 1 to 3 reached M4 in run
42. The own spares check on the final DEF passes and lists them::

    bit 0: u_regs._0690_ on M1 M2 M3 (M2 0.25 um, M3 12.35 um; 9 vias)
    bit 1: u_regs._0565_ on M1 M2 M3 (M2 3.29 um, M3 9.45 um; 8 vias)
    bit 2: u_regs._0566_ on M1 M2 M3 (M2 3.67 um, M3 10.19 um; 12 vias)
    bit 3: u_regs._0567_ on M1 M2 M3 (M2 3.08 um, M3 9.11 um; 8 vias)
    PASS spares: 1316 cells (1.42%), 144.3 um2, 57 groups and 44 edge clusters, 114 clock sinks,
      0.64 uW at TT, every site within 19.7 um, 0 used by a change, 4 REVISION ties beside groups,
      their nets on M1 M2 M3, 0 faults

The cells and the placement are otherwise those of run 42: the own size
check passes with 62.56% placed utilization and 92,420 cells, +2.73%
against release 1.4's 89,960. The metal-only trial on this layout is run
44.

2 Sign-off at both grades
-------------------------

Both runs passed every check that they ran::

    SIGNOFF PARTIAL hdr_recon (not signed off): 16 passed; not applicable: record; not run: coverage,
      mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs,
      rebuilt, levels, faults
    pass power_mw : 97.84 (at most 110)
    pass standard_cell_power_mw : 18.198 (at most 19.5)

    SIGNOFF PARTIAL hdr_recon_1g (not signed off): 16 passed; not applicable: record; not run: coverage,
      mutants, gatesim, equiv, rtl, structure, crossings, frozen, macros, grid, antenna, ir, drc, lvs,
      rebuilt, levels, faults
    pass power_mw : 103.08 (at most 110)
    pass standard_cell_power_mw : 20.396 (at most 21.9)

The record check wrote 20 figures of each grade to ``runs/signoff.csv``.
The figures of both grades are given below. Hold and the shift mode
read the same at both grades, since both time one layout and neither
depends on the functional period.

.. list-table:: Release 1.5 layout at both grades (run 43, sign-off)
   :header-rows: 1

   * - Figure
     - 891 MHz grade
     - 1 GHz grade
   * - Setup at SS, TT, FF, functional mode
     - +155.1, +285.4, +350.7 ps
     - +33.1, +163.4, +228.7 ps
   * - Hold at SS, TT, FF
     - +23.7, +13.3, +7.8 ps
     - +23.7, +13.3, +7.8 ps
   * - Setup at SS in scan shift and capture, D pins and outputs
     - +6.95 ns, +6.54 ns
     - +6.95 ns, +6.54 ns
   * - Reset recovery at SS
     - +995 ps
     - +873 ps
   * - Workload power at TT (estimate)
     - 97.84 mW (goal 110 mW)
     - 103.08 mW (goal 110 mW)
   * - Standard-cell part
     - 18.20 mW (goal 19.5 mW)
     - 20.40 mW (goal 21.9 mW)
   * - Port registers from the mean arrival at SS, ``clk``
     - 11.5 ps (at most 56.1 ps)
     - 11.5 ps (at most 50 ps)
   * - Mean arrival at the registers at SS, ``clk`` and ``clk_ctrl``
     - 253.1 ps, 250.0 ps
     - 253.1 ps, 250.0 ps
   * - Clock-pin slew at TT
     - 39.1 ps (at most 60 ps)
     - 39.1 ps
   * - Placed cells and utilization
     - 92,420, 62.56%
     - 92,420, 62.56%
   * - Tile rates, coherent and incoherent (cycles a tile)
     - 19.78, 21.47
     - 19.78, 21.47

The worst path at SS is the same at both grades, from the read pointer of
the fetch unit's response side into the luma quad sums::

    pass setup/func/SS : 0.033076 ns (at least 0), u_fetch.u_r.rd_ptr[0]$_SDFFE_PP0P_/QN to
      u_luma.g_sums[3].held_sums[13]$_DFF_P_/D

3 Endpoints by class at 1 GHz
-----------------------------

The classes of run 41 were read from the 1 GHz run's
``timing/func/SS/sta.tsv``, with the worst endpoint of each class. Output
rows are taken separately, because ``scripts/slack_classes.py`` reads
only the input and register rows. Nothing fails.

.. list-table:: Worst endpoint by class at SS, 1.000 ns (ps)
   :header-rows: 1

   * - Class
     - Run 41
     - Run 43
     - Worst endpoint of run 43
   * - Window select and lanes
     - +54.8
     - +80.3
     - ``u_me.u_select.sample_half`` to ``u_me.u_sad.diff_data[95]``
   * - Estimator loop and vectors
     - -12.2
     - +41.8
     - ``u_fetch.cfg_width[2]`` to ``u_me.u_cand.prep_state[0]``
   * - NoC inputs
     - -51.2
     - +40.3
     - ``m_axi_wready`` to ``u_fetch.u_w.hdr_count[2]``
   * - NoC outputs
     - +152.5
     - +117.0
     - ``u_clkrst.u_core_sync.second_n`` to ``m_axi_rready``
   * - Register port and ``clk_ctrl``
     - no failure
     - +79.5
     - ``u_clkrst.u_core_sync.second_n`` to ``u_me.u_cand.vec_q[1]``
   * - Clock-gate enables
     - +16.6
     - +74.7
     - ``u_comp.u_median.use_group[2]`` to the gate of cache macro 3
   * - Other
     - -46.9
     - +33.1
     - ``u_fetch.u_r.rd_ptr[0]`` to ``u_luma.g_sums[3].held_sums[13]``

The NoC ports (review DR-29) keep +40.3 ps on the inputs and +117.0 ps on
the outputs, the latter on the VALID and READY outputs that the core
reset drives low. An output launched by a port register keeps +176.9 ps
(``m_axi_wdata[176]``). Port budgets count from the mean clock arrival
at the registers, and the 664 NoC port registers lie within 11.5 ps of
it, so no port path limits. The register port's own paths keep +537.3
ps at the inputs and +655.9 ps at the outputs, of 2,000 ps.

4 Window read clocks
--------------------

The window files' read clocks are designed with no offset: they are
balanced with the registers like every other clock pin. The window
macro's read data are captured in ``u_me.u_window.read_data`` before the
select, so the hard path starts at those registers and not at the macro,
and an earlier read clock would give the select nothing while its gate
enable lost the same time (review DR-30). The macro read into those
registers keeps 656.4 ps or more at 1 GHz on the flow's extraction
(``out_setup`` of the window rows of ``final/macro_paths.txt``).

The flow's final stage report gives the arrivals below at the slow
corner. ``macro_clock.txt`` gives each pin's early and late arrival with
the 5% derate, and ``clock_figures.txt`` the registers' mean of early and
late. Taken the same way, the eight read clocks arrive 9.1 to 29.8 ps
before the mean of the registers, inside the registers' own spread.

.. list-table:: Window read clocks at the slow corner (run 43, flow extraction, ps)
   :header-rows: 1

   * - Figure
     - Value
   * - Read clock pins ``rclk``, late arrival
     - 238.2 to 260.7
   * - Read clock pins, mean of early and late
     - 222.6 to 243.3
   * - Registers of ``clk``, mean of early and late, over all
     - 252.3 (222.5 to 266.8 at single registers)
   * - Read clocks against the register mean
     - -29.8 to -9.1
   * - Read gate enables (``u_cg_read``), setup
     - 255.5 or more
   * - Every macro gate enable, setup
     - 56.2 or more (cache macro 3)

The sign-off's timing of the 1 GHz grade gives +268.7 ps at the read
gate enables and +74.7 ps at the worst gate enable, the same cache gate.
Both stay far inside what DR-30 asks: no offset is used, and every
enable keeps positive slack.

5 Power
-------

``scripts/power_table.py`` split each grade's workload power by unit and
kind (``runs/power_table_r15_891.txt`` and
``runs/power_table_r15_1g.txt``). The standard-cell part binds at 891
MHz (review DR-28): it is 18.20 mW against the goal of 19.5 mW and
release 1.4's 18.14 mW, so the grade's closure cost 0.06 mW of the 1.36
mW that the plan allowed. At 1 GHz it is 20.40 mW against 21.9 mW.

.. list-table:: Workload power at TT by kind, 48 x 4 tiles (mW, estimates where macros enter)
   :header-rows: 1

   * - Kind
     - Release 1.4 (run 36)
     - Release 1.5 at 891 MHz
     - Release 1.5 at 1 GHz
   * - Macro clock pins
     - 24.55
     - 24.55
     - 27.54
   * - Macro other pins
     - 0.39
     - 0.38
     - 0.43
   * - Fixed macro figures
     - 52.00
     - 52.00
     - 52.00
   * - Clock tree
     - 4.21
     - 4.22
     - 4.73
   * - Registers, gated and free-running
     - 6.95, 2.19
     - 6.97, 2.20
     - 7.82, 2.47
   * - Combinational cells
     - 4.60
     - 4.62
     - 5.19
   * - Leakage
     - 2.91
     - 2.89
     - 2.89
   * - Total
     - 97.79
     - 97.84
     - 103.08
   * - Standard-cell part
     - 18.14
     - 18.20
     - 20.40

The 2,174 SLVT logic cells leak 0.063 mW of the 0.182 mW of
standard-cell leakage. On run 42's layout, before the recovery,
the 1 GHz grade drew 103.25 mW with a standard-cell part of 20.56 mW, so
the recovery saved 0.17 mW at 1 GHz.

6 Before and after
------------------

The table below gives run 42 against this layout, both at 1 GHz.

.. list-table:: First 1 GHz layout and release 1.5 layout
   :header-rows: 1

   * - Figure
     - Run 42
     - Run 43
   * - Setup at SS, sign-off at 1.000 ns
     - +65.1 ps
     - +33.1 ps
   * - Setup at SS, flow extraction
     - +59.5 ps
     - +31.3 ps
   * - Hold at FF
     - +6.9 ps
     - +7.8 ps
   * - SLVT share of placed logic cells
     - 8.8% (8,122)
     - 2.4% (2,174)
   * - Standard-cell part at 1 GHz
     - 20.56 mW
     - 20.40 mW
   * - REVISION tie nets
     - bits 1 to 3 reach M4
     - all four on M1 to M3
   * - Placed cells
     - 92,426
     - 92,420

7 Not run
---------

These runs did not include DRC, LVS, IR, the macros, grid, coverage,
mutant, gate-level, equivalence, structure and crossing checks, nor the
own clock, scan, four-state, rule and whole-frame checks and the views.
They come from the release run (run 47). The own size, Vt and spares
checks above were run by hand on the final DEF.
