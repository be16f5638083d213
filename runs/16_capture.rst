.. ======================================================================
.. 16_capture.rst
.. Capture cycle timing in the shift mode
.. ======================================================================

Run 16: capture cycle timing
============================

A scan test alternates shift cycles (``scan_en`` high) with capture cycles
(``scan_en`` low), both with ``test_mode`` high and at the 10 ns shift
clock. The shift constraints held ``scan_en`` at 1 and the functional
ones at 0, so no mode timed ``scan_en`` itself: its fall ahead of the
capture edge and its rise after it, into the SE pin of the 19,148 scan
flops and the test pin of the 173 unit clock gates.

The rest of the capture cycle was already timed in the shift mode. A scan
flop's D check has an unconditional arc besides those that need SE low,
so the sign-off timer checked every D pin with SE held at 1, and the
control clock follows every ``clk`` edge there, as in capture. Release 1.0
(run 13) gave +7,011 ps of setup at SS and +13.0 ps of hold at FF on D
pins in that mode. The flow's own timing already left ``scan_en`` free
in every stage (``flow/settings.tcl``), so the shift round of the ECO
repaired these paths with the rest.

Run 16 is ``signoff run signoff/hdr_recon.toml --only timing,crossings``
(``--out capture_out2``) on the unchanged final layout of release 1.0, with the
constraint change below.

1 Fix
=====

``constraints/hdr_recon_shift.sdc`` no longer holds ``scan_en``. It keeps
the budget of the other test inputs, 2,000 ps of the 10 ns clock with a
minimum of 0, which the sign-off configuration already stated for
``scan_*`` in shift. The shift mode now times shift and capture together,
and 19,321 more endpoints are checked in it. ``test_mode`` stays held at
the port. ``flow/eco_shift.tcl`` reports setup and hold at both corners
and repairs setup as well as hold.

An ICG cell whose ENA or SE is held at 1 passes no rising edge in
OpenSTA. OpenROAD's own timer, on the final DEF without parasitics, left
22,858 endpoints unconstrained under the old shift constraints and none
under the new ones. The control clock gate keeps ``test_mode`` at 1 on its
test pin, and there the same timer gives ``clk_ctrl`` no source latency
for its rising edge (0 ps at the gate's output). The flow's
place-and-route tool passes the rising edge through both kinds of gate
and gives ``clk_ctrl`` 171.0 to 197.0 ps of source latency at SS in both
modes, and the sign-off timer times both. A variant that held
``test_mode`` only on the reset bypass and left the gate's test pin free
mended the latency in OpenROAD, but left ``test_mode`` a switching port
without a buffer, which sign-off failed (``capture_out1``)::

    FAIL  electrical   12 of 13 items passed, 420 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

2 Results
=========

The report's lines of run 16::

    PASS  crossings    7 of 7 items passed, 134 s
    PASS  electrical   13 of 13 items passed, 489 s
    PASS  slack        45 of 45 items passed, 493 s
    PASS  exceptions   3 of 3 items passed, 1140 s
    PASS  constrained  19 of 19 items passed, 1140 s
    PASS  clocks       16 of 16 items passed, 1140 s
    PASS  sdc          20 of 20 items passed, 1141 s
    figures: period_ns=1.122 setup_slack_ns=0.08528 hold_slack_ns=0.010676 timed_endpoints=1.018e+05 ...

The worst slack of each group of capture endpoints in the shift mode is
given below, from the sign-off path tables of run 16, with what run 13
gave for the same group. The clock-crossing rows count only endpoints
whose worst path starts at a register of the other clock.

.. list-table:: Capture slack in the shift mode (ps)
   :header-rows: 1

   * - Endpoints
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Run 13
   * - Scan flop D
     - +7,011.3
     - +7,440.7
     - +30.2
     - +13.0
     - the same
   * - D of ``clk_ctrl`` from ``clk``
     - +9,826.6
     - +9,895.4
     - +40.5
     - +15.8
     - the same
   * - D of ``clk`` from ``clk_ctrl``
     - +9,817.2
     - +9,891.3
     - +51.6
     - +20.8
     - the same
   * - Scan flop SE, from ``scan_en``
     - +7,522.8
     - +7,690.5
     - +35.2
     - +19.3
     - untimed
   * - Unit clock gate SE, from ``scan_en``
     - +7,499.8
     - +7,688.7
     - +170.6
     - +94.3
     - untimed
   * - Unit clock gate ENA
     - +7,048.2
     - +7,454.4
     - +131.8
     - +67.3
     - the same
   * - Whole shift mode
     - +6,588.2
     - +6,704.4
     - +28.5
     - +10.7
     - the same

The worst hold into an SE pin runs from ``scan_en`` to
``u_regs.reg_hdr_out[8]`` (+19.3 ps at FF). The worst of the whole mode
is still a scan input at SI (hold) and ``s_axil_bvalid`` (setup). The
functional mode is unchanged, with +85.3 ps of setup at SS and +10.7 ps of
hold at FF. Nothing missed, so no ECO round was needed. The shift round of
the ECO, run alone on a copy of the routed database, read the same figures
under the old and the new constraints and repaired nothing::

    eco shift: slow setup 6556.5, slow hold 28.7, fast setup 6690.0, fast hold 10.8 ps

3 Not run
=========

- ``make eco`` was not run, since nothing missed. The ECO's shift round ran
  on a copy of ``build/route/hdr_recon_eco.odb``.
- The whole sign-off was not run. Its ``record`` check will read
  ``timed_endpoints`` at 101,800 against 82,478 in ``runs/signoff.csv``
  until the next run with ``--record``.
- The hand-off views were not rebuilt, so ``hdr_recon_shift.sdc`` in
  ``build/views/`` still holds ``scan_en``.
- CI's flow check (``scripts/check_flow.tcl``) and the early sign-off
  (``capture_out3``, PASS on placement, exceptions, constrained and sdc)
  ran on the detailed placement of release 1.0. The flow through global
  placement that CI runs was not rerun.
- The own clock checks passed in the shift mode at SS and FF and in the
  functional mode at SS, with the parasitics of run 13.
- Equivalence still compares with ``scan_en`` at 0 only.
