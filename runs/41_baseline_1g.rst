.. ======================================================================
.. 41_baseline_1g.rst
.. Release 1.4 layout timed at 1 GHz
.. ======================================================================

Run 41: the release 1.4 layout at 1 GHz
=======================================

Before any change for the 1 GHz grade, the release 1.4 layout (the final
DEF of run 36, byte for byte that of run 40) was timed with the grade's
configuration. Only the timing checks ran, with their own output folder::

    signoff run signoff/hdr_recon_1g.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
        --out build/signoff/base1g

The grade's limits are the specification's with the functional periods
of ``clk`` and ``clk_ctrl`` at 1.000 and 2.000 ns. The SDC of the grade
sets the period and reads the functional constraints shared with the
891 MHz grade, so external delays (0.5 ns at the NoC, 1.1 ns at the
register port), uncertainty and derates are those of release 1.4.

1 Result
--------

::

    FAIL  slack        44 of 45 items passed
        fail setup/func/SS: -0.051192 ns (at least 0), m_axi_wready to u_fetch.u_w.hdr_count[2]$_SDFF_PP0_/D;
             101 of 45200 endpoints miss, by 2.391 ns in all
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed

Setup at SS in the functional mode is the only failing item. Every other
mode and corner meets setup (TT +105.1 ps, FF +187.5 ps, shift +6.89 ns),
and hold is that of release 1.4 (+7.2 ps at FF, +22.5 ps at SS), as it
must be, since hold does not depend on the period.

2 Failing endpoints by class
----------------------------

``scripts/slack_classes.py`` sorts the failing setup endpoints of the
run's ``timing/func/SS/sta.tsv`` by class. The table gives count, worst
slack and total in ps.

.. list-table:: Failing endpoints at SS, functional mode, 1.000 ns
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Total
   * - Window select and lanes
     - 0
     -
     -
   * - Estimator loop and vector select
     - 2
     - -12.2
     - -18.7
   * - NoC ports
     - 4
     - -51.2
     - -102.1
   * - Register port, clk to clk_ctrl
     - 0
     -
     -
   * - Clock-gate enables
     - 0
     -
     -
   * - Other
     - 95
     - -46.9
     - -2,269.8
   * - All
     - 101
     - -51.2
     - -2,390.6

The plan expected the window read into the select and lanes to bind.
It does not: its worst endpoint (``u_me.u_sad.half_sum[11]``) keeps
+54.8 ps at 1.000 ns, and every gate enable keeps at least +16.6 ps (the
NoC write channel's gate, behind ``m_axi_wready``) and +86.8 ps for the
macro gates. The misses sit in the pixel arithmetic that the 891 MHz
layout had sized for 1.122 ns. The other class, by unit:

.. list-table:: The other class by unit
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst
     - Total
   * - ``u_merge.u_blend``, blend products
     - 58
     - -43.4
     - -1,535.1
   * - ``u_comp.u_median``, exposure scaling
     - 16
     - -35.6
     - -352.9
   * - ``u_luma``, gain products and quad sums
     - 14
     - -46.9
     - -288.4
   * - ``u_fetch.u_w``, write address walkers
     - 6
     - -23.9
     - -90.0
   * - ``u_fetch.u_ar``, window column address
     - 1
     - -3.4
     - -3.4

3 Worst paths of the two largest classes
----------------------------------------

Other: from the luma gain register through the partial products of the
gain multiplier to the product register, 33 cells, most of them full
adders. The chain was sized for 1.122 ns::

    u_luma.luma_gain[4]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)      0.2847
    u_luma.luma_gain[4]$_DFF_P_/QN                             0.3509
    u_luma._06681_/Y (XOR2x2_ASAP7_75t_SL)                     0.4308
    ... 14 full adders and majority cells ...
    u_luma.prod_low[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)         1.2494  arrival
                                                               1.2025  required
                                                              -0.0469  slack

NoC ports: from the write channel's ready input through the beat
counters' increment. The input delay of 0.5 ns is absolute, so the path
keeps 0.466 ns after uncertainty, against 0.588 ns at 891 MHz. Its first
stage is the port buffer (an HB1xp67 that hold repair left there, 92 ps
into 9.5 fF)::

    m_axi_wready (in)                                          0.7949  (0.5 ns after the mean arrival)
    input8141/Y (HB1xp67_ASAP7_75t_L)                          0.8872
    u_fetch._17104_/Y (NOR2x1_ASAP7_75t_SL)                    0.9227
    ... 8 cells, two full adders ...
    u_fetch.u_w.hdr_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1.2499  arrival
                                                               1.1987  required
                                                              -0.0512  slack

4 What follows
--------------

No class asks for an RTL change or a clock offset. Every failing path is
one that synthesis and repair sized for the 891 MHz period, so the first
step is the cheapest: the flow at 1 GHz from synthesis on (run 42).

The checks clocks, sdc, constrained and exceptions of this run finished
after the layout folder had been switched to run 42's build, so their
items are not taken as results of this run.
