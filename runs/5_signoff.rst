.. ======================================================================
.. 5_signoff.rst
.. First whole sign-off run
.. ======================================================================

Run 5: first whole sign-off
===========================

The first routed layout (the run 2 back end on the 259.20 x 207.36 um
outline, before the fixes of runs 3 and 4) went through a whole
``signoff run signoff/hdr_recon.toml``. It took 23 minutes on eight
cores. 21 checks passed, among them slack (45 of 45 items, setup +97 ps
at SS, hold +4.4 ps), clocks, routing, lvs, grid, equiv, rtl and coverage.
These failed::

    ERROR mutants   run test=workload of hdr_recon_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim   final/test=phase: ERROR: NoC model, cycle 3267: ARQOS 15 on ID 5
    FAIL  structure fail constant_output: 57 constant outputs not listed
                    fail unread_input: 13 unread inputs not listed
    FAIL  crossings ctrl_rst_n reaches u_regs.u_reg_cg.u_icg.ENA, which is no flip-flop
    FAIL  electrical fail port_buffers: 75 ports meet logic with no buffer or pad between
    FAIL  ir        drop/VDD: 5.2044 % (at most 3), drop/VSS: 12.803 % (at most 3)
    FAIL  drc       rule/M8.A.1: 5184, rule/V8.S.1-2: 472, rule/V8.W.1: 900, rule/M8.L.1: 10
    ERROR record    runs/signoff.csv has no row for hdr_recon

The causes and fixes:

- mutants: an indexed part-select write in the vector store became a
  negative-base select once flattened, which the bench's simulator reads
  without its offset. The word is now written through constant slices.
  The mutation check then passed at 27 of 30 and 17 of 20, and the
  register and window-row survivors got better tests.
- gatesim: the phase run left test mode before resetting, so the
  scrambled scan state drove the NoC port for a cycle. The interface now
  requires both resets across test mode, and the run follows it.
- structure: the fixed AXI fields and unread ID and protection bits are
  listed with their reason.
- crossings: the synchronized resets assert asynchronously into their own
  domains. The synchronizers stay checked as reset chains and the
  assertion is listed with its reason.
- electrical: every switching port gets a buffer before the tree (run 4).
- ir and drc: both come from the power grid's hand-placed via stacks,
  whose small M8 landings break the M8 minimum area and the V8 rules,
  and from too few feeds at the west edge. The grid is reworked in
  ``flow/pdn.tcl``.
- record: written with ``--record`` on the final run.

.. list-table:: Checks before and after the fixes (run 6)
   :header-rows: 1

   * - Check
     - Run 5
     - Run 6
   * - mutants
     - error
     - pass, 29 of 30, 19 of 20
   * - gatesim
     - 23 of 24
     - 24 of 24
   * - structure
     - 4 of 6
     - 7 of 7
   * - crossings
     - 3 of 4
     - 5 of 5
   * - electrical
     - 12 of 13
     - 11 of 13 (two slews)
   * - ir (VDD / VSS)
     - 5.20% / 12.80%
     - 1.97% / 2.62%
   * - drc markers (M8 and V8 rules)
     - 6,566
     - 0
