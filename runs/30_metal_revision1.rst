.. ======================================================================
.. 30_metal_revision1.rst
.. Metal revision 1 on the release 1.2 layout
.. ======================================================================

Run 30: metal revision 1
========================

Metal revision 1 is the register change of release 1.3, made in metal and
via layers on the release 1.2 layout that run 29 rebuilt. CTRL bit 3
becomes ERR_IRQ_EN, which raises ``irq`` for AXI_ERR, CFG_ERR and ABORT
without IRQ_EN, and REVISION at 0x058 reads 1 (*hdr_recon interface*,
section 4). ``rtl/``, ``tb/`` and ``tests/`` stay those of release 1.2.
``make r13-copy`` copies the RTL and the bench into ``build/r13`` and
applies the patches of ``eco/r13`` in name order, ``01-rtl.patch`` to the
register file and ``02-bench-registers.patch`` to the testbench. The
patched RTL is written in the form that the spares take: ERR_IRQ_EN is
held inverted by a flop on the register file's clock gate, with the reset
taken into D. ``make r13`` synthesizes the patched copy and runs the
metal-only stage on the change list ``eco/r13/changes.eco``.

The first change list
---------------------

The first change list (26 spares, 47 nets) took ``irq`` from its D net
``u_regs._2094_``, the SLVERR decode from ``u_regs._1731_`` and the
REVISION decode from ``u_regs._0494_``. The release routes those three
nets up to M5 and M6. The stage routed them again whole within the M4
cap, and the frozen check of the change's sign-off configuration found
the masks above M4 changed::

    fail layer/M5: 3 changes: u_regs._0494_ (VIA45 gone from 9.18 129.468), u_regs._1731_
         (VIA45 gone from 4.62 125.82), u_regs._2094_ (VIA45 gone from 16.716 130.236)
    fail layer/M6: 1 changes: u_regs._1731_ (VIA56 gone from 4.62 127.824)
    fail layer/V4: 3 changes: ...
    fail layer/V5: 1 changes: ...

The change list was rewritten to leave every net whose release wiring
reaches M5 or above without a cut or a new load. The error term of
``irq`` now enters through ``u_regs._1201_``, the gating term of irq's D,
because the OR of the four flags' next values that it meets there already
holds the three error flags. The SLVERR decode enters through
``u_regs._1730_``, an input of the AND3 that drives both SLVERR bits, and
REVISION is decoded from the address bits ``_0477_``, ``_0423_``,
``_0493_``, ``_0492_`` and ``_0618_``. The rewrite costs two more spares
and five more nets.

The change
----------

``make r13`` ran the stage in about a minute on four threads, the count
that the stage now keeps whatever the build uses (``ECO_THREADS``). A run
on three threads gave the same report. The start passed the digest check,
and the stage reported::

    metal eco: 1215 free spares
    metal eco: summed gate distance 410.6 um after greedy mapping, 404.9 um after 1 passes of moves
    metal eco: 52 nets to route, 14 of them keep their wire, 94030 held with 1902991 shapes
    metal eco: dont_touch on 1288 unused spares, cleared on 28
    router check: 107350 markers, the start has 107350
    existing nets that kept their wire: 8; routed whole: 17
    spares used 28, nets rerouted 52 (25 changed, 27 new), wirelength 1005.03 um

The 28 spares lie in five groups west of the register file, as listed in
*hdr_recon metal-only changes*, section 5. The flop is ``spare_g39_dff1``,
24.6 um from the pins that it serves, on ``u_regs.u_reg_cg.u_icg``. The
AOI21 of read data bit 2 went to group 21, 33.6 um from its pins, because
each group holds one AOI21 and those of groups 30, 31 and 39 were taken.

Of the 52 nets, 27 are new. Of the 25 existing nets, 8 kept their wire
and only gained their new connections. The router rebuilt 6 more that
only gained pins (``net5245``, ``u_regs._0423_``, ``_0493_``, ``_0822_``,
``_1498_`` and ``_1738_``), and 11 lost a pin and were routed whole: the
low ties of groups 21, 30, 31, 39 and 40, ``u_regs._1201_``,
``u_regs._1730_`` and the D nets of ``rdata_q[0]`` to ``rdata_q[3]``
(``_2175_``, ``_2176_``, ``_2199_``, ``_2177_``). All of them stay within
M2 to M4.

``make base-masks`` compared the changed GDS with the digest layer by
layer. The base layers are reused, and so are 10 metal and via masks, V4
to M9. The 7 masks below are new, and every change lies in the 10 um
columns 0 to 4 and rows 9 to 17 (x 0 to 50 um, y 90 to 180 um).

.. list-table:: New masks
   :header-rows: 1

   * - Mask
     - Change against release 1.2
   * - M1
     - 26 more via placements (VIA12 landing on cell pins)
   * - V1
     - 26 more placements
   * - M2
     - 96 more shapes, 224 more via placements
   * - V2
     - 198 more placements
   * - M3
     - 236 more shapes, 9.39 um2 more
   * - V3
     - 241 more placements
   * - M4
     - 126 more shapes, 7.04 um2 more

Proofs
------

``make r13-equiv`` proved the patched RTL equal to its synthesis, and
that synthesis equal to the changed netlist register by register, with
the used flop kept as ``u_regs.err_irq_en_n$_SDFF_PP1_`` and the 113
unused spare flops left out::

    drop_spare_flops: 113 spare flops left out of build/r13/eq/in/net.v, 1 used kept and paired
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
      constants: scan_en=0 ...
    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...

``make r13-equiv-fault`` repeats the proof with the used flop's D moved to
``spare_g39_lo``, its group's low tie, and the checker answered
NOT-EQUIVALENT (exit 1), as it must. A D left open is refused by the
checker as an undriven pin (exit 3), which is no verdict, so the fault
ties D low instead. The patched synthesis has 71,246 cells and 21,267
registers, against 71,179 and 21,266 for the release.

Bench
-----

The bench patch adds the register tests to six existing runs
(``registers``, ``axierr``, ``reset_core``, ``reset_ctrl``,
``reset_both`` and ``phase``), and no run is added. On the frozen RTL those
six runs fail, the first of them with::

    fail run/test=registers: BENCH FAIL: test registers, 41 errors ..., first: register read of
         058: response 10, expected 00

On the patched RTL the bench passed 15 of 15, coverage reached 1,962 of
1,964 lines and 927 of 930 branches, and the mutation check caught 30 of
30 and 20 of 20. The bench took 17.6 s of CPU.

Sign-off of the change
----------------------

``signoff/hdr_recon_r13.toml`` points at the patched copies and the
changed layout, keeps the locked limits, and freezes the base layers,
pins, outline and M1 to M9 and V1 to V9 against the rebuilt base's final
DEF. A first group run, before the 52 nets were excepted, showed which
layers the change alters. The frozen check failed on M1 to M4 and V1 to
V3 only, with every other item passing, base layers, pins, outline and
M5 to M9 and V4 to V9 among them::

    FAIL  frozen       14 of 21 items passed
            fail layer/M1: 50 changes: net5245 (VIA12 new at 16.011 155.601), ...
            fail layer/M4: 39 changes: net5245 (VIA34 new at 9.009 159.276), ...
            fail layer/V3: 39 changes: ...
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: wire_length_um=7.7006e+05 period_ns=1.122 setup_slack_ns=0.071047 hold_slack_ns=0.009552

The configuration now excepts the 52 nets by name, in groups with their
reason. The whole sign-off on it (``signoff run
signoff/hdr_recon_r13.toml --record``) gave::

    PASS  frozen       22 of 22 items passed
            note: layer/M1: frozen.except allows 50 changes
            ...
            note: layer/V3: frozen.except allows 39 changes
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  bench        14 of 15 items passed
            fail run/test=registers: BENCH FAIL: test registers, 4 errors ..., first: after writing
                 ones: register 004 reads 0000000e, expected 00000006
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    ERROR drc          2 of 3 items passed
            error run: files.gds: there is no file build/r13/metal_eco/hdr_recon.gds
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=registers: fails from seed1, seed2, seed3, ones: ...
            fail final/test=registers: fails from seed1, seed2, seed3, ones: ...
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL hdr_recon_r13 (not signed off): 24 passed; failed: bench, coverage, mutants,
      gatesim, drc; not applicable: antenna, rebuilt, levels, faults, record

Lock, size, structure, grid, crossings, design, placement, macros,
parasitics, corners, power (144.18 mW), routing, IR, RTL, exceptions,
constrained and SDC passed as well, and the run took 72 minutes on three
threads. The bench, coverage, mutation and gate-level checks failed on
one cause. That copy of the bench was made before the bench patch was
added to ``eco/r13``, so the frozen ``registers`` run, which expects CTRL
bit 3 to read 0, ran on the patched RTL and on both netlists. The DRC
item found no GDS because the stage was run again into the same folder
while the sign-off ran. The rerun gave the same
report, spares and nets, but whether its files are byte for byte those
that the sign-off's other items read was not checked.

``make r13-paths`` reads the sign-off's slack at the 802 endpoint checks
that the changed nets reach. Hold at FF is +25.7 ps in both modes, and the
worst setup of the change is +632.2 ps at SS, at the D of ``irq``::

    func   FF  hold       25.7 ps  u_regs.reg_gain_l[13]$_SDFFE_PP0P_/D  from u_regs.write_data_q[29]$_DFFE_PP_/QN
    func   SS  setup     632.2 ps  u_regs.irq$_SDFF_PP0_/D  from u_fetch.state[0]$_SDFFE_PP0P_/QN
    shift  FF  hold       25.7 ps  u_regs.reg_gain_l[13]$_SDFFE_PP0P_/D  from u_regs.write_data_q[29]$_DFFE_PP_/QN

Own checks and views
--------------------

``make r13-own-checks`` ran the project's own checks on the changed DEF,
its netlist and the patched RTL, and every one passed::

    PASS vt mix: SLVT 2154 of 90071 placed logic cells (2.4%), LVT 87917, RVT 0; ...
    PASS outline: die 249.75 x 199.80 um (frozen 249.75 x 199.80 um), aspect 1.250, ...
    PASS clock tree func SS: clk 277/350 ps skew 40, clk_ctrl 269/420 ps skew 12 (extracted from the routed wires)
    PASS tech rules: 0 trunk shapes below M6 off pin access of 27324, 0 unpadded sides of 46523 dense
      cells, 0 shapes on 781 reserved M7 tracks
    PASS spares: 1316 cells (1.46%), 141.0 um2, 57 groups and 44 edge clusters, 114 clock sinks,
      0.64 uW at TT, every site within 19.7 um, 28 used by a change, 0 faults
    PASS scan chains: 21376 flops in 16 chains of 1336 to 1336, 0 inverting, none ending on a
      synchronizer, 114 spare flops chained (0 to 18 a chain)
    PASS scan shift: 16 chains of up to 1336 flops, 256 bits each checked
    PASS four-state rtl: 400 cycles, no unknown control output
    PASS four-state netlist: 400 cycles, no unknown control output

The clock checks passed in both modes at SS, TT and FF. The used flop
stays in its chain, since its QN keeps the scan connection and gains the
change's loads.

``make r13-views`` wrote the views of the changed layout into
``build/r13/views``. The view check passed (0 mismatches, 20 port arcs),
and the pins, pin order and size equal those of release 1.2. The first
version of the target compared the LEF byte for byte with the release's
and failed::

    build/r13/views/hdr_recon.lef build/views/hdr_recon.lef differ: byte 236, line 13
    FAIL r13 views: LEF or pins differ

The difference lies in the obstructions. The new wires leave the release's
obstruction by 1.85 um2 on M3 and 19.9 um2 on M4, so the abstract of
release 1.2 does not describe metal revision 1, and the SoC must take the
new LEF. ``scripts/same_lef.py`` now holds the pins and header to the
release's and lets the obstructions change on M1 to M4 only.

Before and after
----------------

The release figures below come from the release 1.2 layout (run 24, and
run 29 for the base), and the change's from this run.

.. list-table:: Release 1.2 and metal revision 1
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Metal revision 1
   * - Setup at SS, func, worst
     - +71.0 ps
     - +71.0 ps
   * - Hold at FF, worst
     - +9.6 ps
     - +9.6 ps
   * - Worst setup and hold at FF of the changed paths
     - none
     - +632.2 ps (``irq`` D), +25.7 ps
   * - Clock insertion delay and skew at SS, clk and clk_ctrl
     - 278 ps, 39 ps; 272 ps, 12 ps (sign-off parasitics)
     - 277 ps, 40 ps; 269 ps, 12 ps (routed wires)
   * - Spares used
     - 0
     - 28 (27 combinational and tie cells, one flop)
   * - Synthesized cells and registers
     - 71,179 and 21,266
     - 71,246 and 21,267
   * - Placed cells
     - 90,071
     - 90,071
   * - Masks
     - all
     - base layers and V4 to M9 reused; M1, V1, M2, V2, M3, V3, M4 new
   * - LEF
     - release 1.2
     - pins equal, obstructions changed on M3 and M4

Not run
-------

The bench, coverage, mutation and gate-level checks of the whole
sign-off failed on the stale bench copy. The patched bench's own group
runs passed bench, coverage and mutants, as above, but the gate-level
runs of the patched bench on the patched synthesis and the changed
netlist have not been run yet. The sign-off's default DRC draw did not
run, and the windows that the changed nets cross are drawn in run 31.
The whole 960 x 540 frame was not run on the patched RTL, because the
change touches only the register file. The REVISION bump to a later
metal revision has not been tried. The release run of 1.3 from a clean
clone is run 32.
