.. ======================================================================
.. 6_signoff.rst
.. Sign-off on the frozen outline and reworked grid
.. ======================================================================

Run 6: frozen outline and reworked grid
=======================================

The layout was rebuilt from the frozen RTL on the 249.75 x 199.80 um
outline (52.5% starting utilization), with the port buffers and clock
slew limit of run 4 and the reworked power grid. The whole sign-off took
27 minutes on seven cores. 27 checks passed, among them drc (0 markers
beyond a stock block's, on 100 of 500 windows), ir, gatesim, mutants,
crossings and structure::

    PASS  ir       drop/VDD 1.9709 % (at most 3), drop/VSS 2.6216 % (at most 3)
    PASS  slack    setup/func/SS 0.071553 ns, hold/func/FF 0.00604 ns
    PASS  clocks   slew/func/TT 38.336 ps (at most 60); 0 of 662 port registers over
    PASS  mutants  29 of 30 caught, 19 of 20 in control logic
    FAIL  electrical
            fail slew/func/SS: 2 pins over; worst hold8102/A 0.3228 ns (at most 0.32),
            input6679/Y 0.3208 ns (at most 0.32)
    ERROR record   runs/signoff.csv has no row for hdr_recon

The two slews are 3 ps and 1 ps over the limit, on a hold buffer input and
a port buffer output. The flow's global-route estimate had passed them,
and hold repair ran after the last slew repair. Slew is now repaired with
a 10% margin both before and after hold repair, on global routes and in
the ECO (run 7).

The project's own checks on this layout passed the Vt mix (SLVT 2.5%),
the outline, clock skew, scan and four-state checks, and failed two:

.. list-table:: Own checks that failed
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Core insertion delay, SS, 5% late derate
     - 350.1 ps
     - 350 ps
   * - Clock trunk shapes below M6 off pin access
     - 179 of 17,831
     - 0

Sign-off's own clock latency figure for this layout is 316 ps, without the
derate. The trunk shapes below M6 are short links from clock gates to
their first buffer and leaf segments that the router lays on M2 to M5
although their net drives only gates and buffers.
