.. ======================================================================
.. 15_equivalence.rst
.. Proof of the registers left to random cycles
.. ======================================================================

Run 15: proof of the registers left to random cycles
====================================================

The sign-off command's RTL check of release 1.0 (run 13) paired every
register of the netlist with the RTL and proved 18,747 of 19,152 next
states. It compared the other 405 in 64 random runs of 20,000 cycles and
noted::

    not a full proof: 405 of 60397 compare points rest on 20000 random cycles
    (u_comp.u_median.scale_high[10], u_comp.u_median.scale_high[11],
    u_comp.u_median.scale_high[12] and 402 more)

Every one of the 405 is a result register of a product or a wide sum, and
only 90 of them belong to the compensator's exposure scaling. The table
below sorts them by unit.

.. list-table:: Registers of the sign-off RTL check left to random cycles
   :header-rows: 1

   * - Unit
     - Registers
     - Operation
     - Bits
   * - Compensator
     - ``u_comp.u_median.scale_high``, ``scale_low``
     - Current sample times ``xgain``, split by byte
     - 49 + 41
   * - Compensator
     - ``u_comp.u_request.part_high``, ``part_low``
     - Tile row times frame width
     - 3 + 2
   * - Luma extraction
     - ``u_luma.prod_high``, ``prod_low``
     - Quad sum times luma gain
     - 30 + 24
   * - Motion estimator
     - ``u_me.u_sad.half_sum``
     - Sum of four partial SADs
     - 11
   * - HDR merge
     - ``u_merge.u_blend.long_high``, ``long_low``, ``short_high``,
       ``short_low``
     - Samples times exposure gains
     - 48 + 43 + 49 + 44
   * - HDR merge
     - ``u_merge.u_blend.ramp``, ``part_high``
     - Headroom times slope, spread times weight
     - 49 + 12

What was run
------------

From commit ``660691f`` in an empty build folder, the flow of ``make
ci-flow`` was run through global placement (``make THREADS=3
DETAILED_PLACEMENT=0 place``, pinned to three cores), and then ``make
equiv`` with the same settings. ``check`` and ``early`` were not run.
Synthesis to global placement took 32 s and both proofs 20 s. The
synthesized netlist is byte for byte that of release 1.0 (SHA-256
``a26d3118...``), so the flow also repeats at three threads.

Result
------

The project's own proof has two steps, and both passed with no point
open. The table below gives their compare points and times.

.. list-table:: Equivalence proofs of run 15, three threads
   :header-rows: 1

   * - Proof
     - Compare points
     - Registers
     - Result
     - Wall time
   * - RTL against synthesized netlist
     - 3,463: 478 outputs, 2,463 macro input pins, 522 clock gate pins
     - Free
     - 3,463 proved, none open
     - 14.5 s
   * - The same, without the stages of synthesis as hints
     - 3,463
     - Free
     - 3,463 proved, none open
     - 138.5 s
   * - Synthesized against placed netlist
     - 41,775: outputs, macro pins and every register and clock gate pin
     - 19,326 paired one to one
     - 41,775 proved, none open
     - 3.1 s

The first step proves the outputs and macro pins equal from the reset
over every input sequence, so no register is a compare point of its own
there. A value of one of the 405 registers that could reach a port or a
macro is therefore excluded by the proof, and nothing is simulated or
left undecided. The 405 registers are covered in full in that sense, not
as 405 register pairs. For the routed layout the chain closes through the
sign-off command's own netlist check, which in release 1.0 gave "19152 of
19152 registers' next states proved equal to the synthesised netlist"
against this same synthesized netlist.

Two mutants of the synthesized netlist were seen to fail the first step.
Each adds ten cells that invert bit 15 of one product register of lane 0
only while the sample register holds ``12'h0ff`` and the high byte of the
gain is 1, one value pair in 2\ :sup:`20`. The mutant of
``u_comp.u_median.scale_high`` and the one of
``u_merge.u_blend.long_high`` both ended with no answer at the 300 s
budget, which fails ``make equiv``. The first named the reference's
``scale_high`` register and the added cells as the place of the
difference. The checker's lines are in
``tools/excerpts/15_equivalence.txt``.

Not checked
-----------

- The proof states equality at ports and macro pins only. A
  register-by-register proof of the RTL against the synthesized netlist
  was tried once and gave no answer, with most registers left without a
  partner. It was not pursued.
- The mutants ended with no answer rather than a difference. Only a pass
  counts, so they fail the job, but the proof gives no trace of such a
  fault.
- The sign-off command was not rerun. Its RTL check pairs registers by its
  own method and still reports the 405 registers as resting on random
  cycles.
- Nothing past global placement was built in this run.
