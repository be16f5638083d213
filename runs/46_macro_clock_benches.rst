.. ======================================================================
.. 46_macro_clock_benches.rst
.. Macro clock pins checked in the unit testbenches
.. ======================================================================

Run 46: macro clock pins in the unit testbenches
================================================

Run 38 left two mutant survivors on the macro clock gates of release
1.4, ``tests/mutants/s1-15-output-buffer-enable.patch`` and
``s2-101-output-buffer-enable.patch``. Each holds the chip enable of one
merge output macro high, so that macro's gate stays open and its clock
runs in idle cycles. No output shows it, because the beat registers load
only in the cycle after a read, and the proof at the macro pins finds
only that difference. The design is not changed for a mutant, so the
unit testbenches now check every macro clock pin against what the unit
must do (review finding R7-2). The checks were added in ``c801353``
(merge), ``da7b6f3`` (compensator) and ``df66db8`` (estimator), and
``cdd047f`` makes the estimator bench print a FAIL line when the
simulation stops on an assertion.

1 The checks
------------

An access is defined from the unit's port handshakes, not from the
enable that the RTL computes, so a mutant of the enable cannot change
both sides. A pulse is classed as a read or a write by the macro's own
write-enable pin at the edge. Every bench ends drained, and then every
pin must stay still. The rules of each bench are listed below.

.. list-table:: Macro clock pins checked by the unit testbenches
   :header-rows: 1

   * - Bench
     - Pins
     - A pulse is allowed for
   * - ``tests/unit/merge``
     - 4: input buffer 0 and 1, output buffer 0 and 1
     - an input read only in the cycle of a current-row request; up to two
       input writes for each accepted raw beat; an output write for every
       two pixel groups; an output read only of a written row, at most two
       beats ahead of the write-back; end totals exact; none in 32 idle
       cycles at the end
   * - ``tests/unit/comp``
     - 4: cache macros 0 to 3
     - a write only for a previous-frame beat; a read only of a written,
       unread row within three groups of the pixels; writes and reads
       each four times the blocks at the end; none in 32 idle cycles at
       the end
   * - ``tests/unit/me``
     - 21: 8 window write clocks, 8 window read clocks, 5 vector macros
     - window writes two a beat, on the macros of the strip's parity; 16
       window reads a luma tile; 3 previous-row vector reads a tile;
       current-row and above accesses; exact counts a frame; none in the
       16 idle cycles after reset and after each frame

All 29 macro clock pins of the block are covered, each in the bench of
its unit.

2 Results
---------

``make mutant-unit`` runs the bench that a patch names on ``rtl/``, where
it must pass, and on a patched copy, where it must print a FAIL line.
Both merge output survivors now name ``tests/unit/merge/run.sh`` and are
caught::

    tests/unit/merge/run.sh on rtl/: exit 0, 6 PASS, 0 FAIL
    tests/unit/merge/run.sh with tests/mutants/s1-15-output-buffer-enable.patch: exit 1, 0 PASS, 6 FAIL
    mutant unit bench: caught

The same holds for ``s2-101-output-buffer-enable.patch``. The bench
reports a read of the mutated macro with every written row already read,
from cycle 5. Mutant 31 of seed 3 (merge pixel READY) is still caught,
with 3 FAIL lines.

On ``rtl/`` every bench passed: the merge bench in its 6 runs (13.6 s)
and 24 further seeds, the compensator bench in its 23 cases and 6 seeds,
and the estimator bench with seeds 1 to 5. Each check was seen to fail on
a copy of the RTL made wrong by hand:

- merge: input buffer chip enable held high; output enable pulsing while
  drained; odd-row reads losing their edge;
- compensator: cache chip enable held high, caught in 23 of 23 cases;
  chip enable raised on pixel stalls, caught in the 6 stall cases only;
- estimator: one window read enable held high; one previous-row enable
  held high; enables of vector macros 3 and 4 held high; a window write
  enable without the strip's parity.

Mutant 95 of seed 4 (``s4-95-run-last``) stops the estimator bench at
the assertion in ``hdr_me.sv`` line 438, which ``cdd047f`` turns into a
FAIL line. Its patch now names that bench, and ``make mutant-unit``
counts it::

    tests/unit/me/run.sh on rtl/: exit 0, 2 PASS, 0 FAIL
    tests/unit/me/run.sh with tests/mutants/s4-95-run-last.patch: exit 1, 0 PASS, 1 FAIL
    mutant unit bench: caught

Trial copies of ``s2-110``, ``s2-112`` and ``s4-92`` in the
estimator bench and of ``s1-11`` in the compensator bench were not
caught.

The answers to the survivors of run 38 change as follows.

.. list-table:: Survivors of run 38 before and after
   :header-rows: 1

   * - Answer
     - Run 38
     - Run 46
   * - Caught by a unit testbench (``make mutant-unit``)
     - 2 (seed 3, 31; seed 4, 15)
     - 5 (and seed 1, 15; seed 2, 101; seed 4, 95)
   * - Proved equivalent
     - 1
     - 1
   * - Listed with what they change
     - 11
     - 8

3 Limits
--------

- The unit benches run only through ``make mutant-unit`` and their own
  ``run.sh``, not in CI and not in the sign-off.
- The checks trust the macro's write-enable pin to class each edge.
- Apart from the merge row requests and the end totals, the allowances
  are counts, not exact cycles. The compensator's read-ahead bound
  assumes its five-stage median pipeline, and the estimator allows vector
  reads one tile ahead and word writes up to a quarter of the tiles.
- Frame widths are multiples of 4. Some checks read internal signals
  (``u_dut.desc_push``, ``u_dut.busy``).
- Scan mode, the reset cycles and the wiring at the top level are not
  covered.
