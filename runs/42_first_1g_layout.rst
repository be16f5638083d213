.. ======================================================================
.. 42_first_1g_layout.rst
.. First layout built by the flow at 1 GHz
.. ======================================================================

Run 42: the first 1 GHz layout
==============================

Run 41 found 101 failing endpoints when the release 1.4 layout was timed
at 1.000 ns, none of them in the window select and lanes. Every failing
path was one that synthesis and repair had sized for 1.122 ns, so the
first step was the cheapest one: the same RTL (``95b9d85``) and the same
flow, with the flow's functional constraints set to the 1 GHz grade
(``constraints/hdr_recon_1g.sdc``) from synthesis on. Nothing else
changed: no clock offset, no placement constraint and no RTL change. The
layout was built with ``make gds`` in a build folder of its own, and the
whole sign-off of the 1 GHz grade ran on it::

    make gds BUILD=...
    signoff run signoff/hdr_recon_1g.toml

1 Flow
------

Synthesis at 1,000 ps gave 71,386 cells with 21,267 registers, against
71,046 at 1,122 ps for release 1.4, with an estimated 6 ps to spare in
both. The sign-off counts 71,365 synthesized cells (71,025 in release
1.4). Placement ended at -36.6 ps of setup and -487 ps of TNS on
estimated wires with ideal clocks, and the clock tree and repair closed
it: the flow's summaries give +34.3 ps of setup at the slow corner after
the tree and +59.5 ps after routing, and the ECO stage repaired hold
and three slow clock drivers. The final stage's summary and clock figures, on the
flow's own extraction::

    eco: setup 59.5 ps, hold 2.3 ps, 3 slow clock drivers, 0 limit misses

    stage final
    slow   setup  worst 59.5 ps
    slow   hold   worst 24.5 ps
    fast   setup  worst 230.4 ps
    fast   hold   worst 7.9 ps
    cells 92426 (taps and fill 532334)

    clock     corner   regs  mean_ps   min_ps   max_ps   spread port_worst
    clk       slow   20943    252.4    222.7    268.6     45.9       16.2
    clk_ctrl  slow     459    249.8    247.1    253.6      6.6        3.8

2 Sign-off at 1 GHz
-------------------

Every check passed except ``record``, which had no row for
``hdr_recon_1g`` yet::

    PASS  slack        45 of 45 items passed
    PASS  goals        6 of 6 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for hdr_recon_1g: run once with --record, and commit it
    SIGNOFF FAIL hdr_recon_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

DRC (100 windows, no marker beyond a stock block's), LVS, IR, the
mutants (30 of 30 and 20 of 20), coverage (99.9% lines, 99.2% branches)
and the gate-level runs of all twelve bench runs on both netlists passed
at 1 GHz. The table below compares the release 1.4 layout at 1 GHz (run
41) with this layout.

.. list-table:: Release 1.4 layout and the first 1 GHz layout, at 1.000 ns
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 42
   * - Setup at SS, functional mode
     - -51.2 ps, 101 endpoints failing
     - +65.1 ps
   * - Setup at TT and FF
     - +105.1 ps, +187.5 ps
     - +181.1 ps, +239.5 ps
   * - Hold at SS and FF
     - +22.5 ps, +7.2 ps
     - +23.9 ps, +6.9 ps
   * - Shift setup at SS, D pins
     - +6.89 ns
     - +7.02 ns
   * - Synthesized cells
     - 71,025
     - 71,365
   * - Placed cells
     - 89,960
     - 92,426 (+2.74%)
   * - Placed utilization
     - 62.16%
     - 62.56%
   * - SLVT share of placed logic cells
     - 3.8% (3,377)
     - 8.8% (8,122)
   * - Workload power at TT at 1 GHz (estimate), standard-cell part
     - not run
     - 103.25 mW, 20.56 mW
   * - Static IR drop at 1 GHz, VDD and VSS
     - not run
     - 1.35%, 1.53%
   * - Port registers from the mean arrival, functional and shift
     - not taken as a result (section 4 of run 41)
     - 10.4 ps, 18.3 ps

The endpoint classes of run 41 were read again from the run's
``timing/func/SS/sta.tsv``, with the worst endpoint of each class
whether it fails or not. The select and lanes keep +81.1 ps
(``u_me.u_sad.half_sum[12]``), the estimator loop +86.4 ps, the NoC
ports +71.9 ps (``m_axi_wready``, the path of run 41), the gate enables
+150.4 ps and the register port +171.9 ps. The worst path of the layout
is now a merge blend product, at +65.1 ps.

3 What it cost
--------------

Repair at 1 GHz used SLVT on 6,757 data cells, and the flow's figures
show 59.5 ps of setup left on them. SLVT leakage counts whole at both
grades, while the standard-cell budget is set at 891 MHz (review DR-28),
so those cells were taken back where timing allows. The cell count grew
by 2.74%, inside the 3% that the own size check allows.

The REVISION tie nets of bits 1 to 3 reach M4 on this layout, which the
own spares check, extended after this run, fails::

    REVISION bit 1 net u_regs._0565_ reaches M4, above M3
    REVISION bit 2 net u_regs._0566_ reaches M4, above M3
    REVISION bit 3 net u_regs._0567_ reaches M4, above M3

A metal-only bump of REVISION removes a tie net's wire, so every layer
that the wire reaches becomes a new mask (run 37 found M5 on release
1.4). Routing now holds these nets to M2 and M3.

4 Decision
----------

The flow alone closes 1 GHz. No clock offset, placement constraint or RTL
change is needed, and none was made. Run 43 adds the SLVT recovery and
the tie-net hold and signs the layout off at both grades.

Not run on this layout: the 891 MHz sign-off and the project's own
checks. The own size, spares and Vt checks were run on its final DEF
afterwards.
