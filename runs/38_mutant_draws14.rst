.. ======================================================================
.. 38_mutant_draws14.rst
.. Mutant draws on the release 1.4 RTL
.. ======================================================================

Run 38: mutant draws on the release 1.4 RTL
===========================================

Release 1.4 puts each of the 29 macro clock pins behind a gate opened by
the cycle's access, gates the fetch address walkers, and holds the write
data of the previous-row vector macros between writes. The draws were
made on the release 1.4 RTL (commit ``95b9d85``) with the locked bench of
release 1.3, the default draw and seeds 1 to 4, each with its own output
folder::

    signoff run signoff/hdr_recon.toml --only mutants -j 3 --out build/signoff/mut_default
    signoff run signoff/hdr_recon.toml --only mutants --seed N -j 3 --out build/signoff/mut_seedN

Two draws ran side by side on seven cores, beside other jobs, so the
times below follow the load of the machine.

1 Draws
-------

Each figure below is from the draw's ``report.json``. The survivors of
seeds 1 to 4 are those of the b draws of run 28, with the same numbers,
and two more: mutant 15 of seed 1 and mutant 101 of seed 2, which hold the
chip enable of one merge output macro high. The default draw leaves no
survivor.

.. list-table:: Mutant draws
   :header-rows: 1

   * - Draw
     - All: caught of 30
     - Control: caught of 20
     - Survivors
     - Seconds
   * - default
     - 30
     - 20
     - none
     - 442
   * - seed 1
     - 28
     - 20
     - 11, 15
     - 500
   * - seed 2
     - 27
     - 17
     - 8, 10, 12, 101, 110, 112
     - 723
   * - seed 3
     - 28
     - 20
     - 0, 31
     - 505
   * - seed 4
     - 28
     - 18
     - 2, 15, 92, 95
     - 568

Every draw passes the bars (26 of 30 and 14 of 20). Against run 28, seed
1 loses one caught mutant of the 30 and seed 2 one of the 20, both to the
merge output enable.

The command set five mutants aside by its rule, without proof, and drew
others in their place. Two sit on the new gates of the fetch walkers
(mutant 93 of seed 2 and mutant 29 of seed 4). Each changes bit 8 of a
walker's column only in the hold branch, which the walker's gate, opened
by load or step, never clocks. Both were proved equivalent on
``hdr_fetch_lwalk`` (section 3). Mutant 29 of seed 1 and mutant 24 of seed
3, the same mutant, hold the chip enable pin of the fourth compensation
tile buffer high. The macro's gate still opens only with an access or in
reset, so the macro acts on the pin in reset alone. Mutant 13 of seed 1
is in the estimator's candidate logic. These were not proved.

2 Survivors
-----------

Two survivors are caught by unit testbenches that already exist, which
stall the unit's output long enough to fill its buffer, as the block's own
credits never let happen. Neither bench is part of the sign-off's mutant
check, so the draws still count both as survivors. ``make mutant-unit
MUTANT=tests/mutants/NAME.patch`` runs the bench that the patch names on
``rtl/``, where it must pass, and on a patched copy, where it must print a
FAIL line. The target was seen failing on mutant 15 of seed 1 given to
the merge bench, which that mutant passes.

* Mutant 31 of seed 3 holds the merge pixel READY high. The merge bench
  (``tests/unit/merge/run.sh``) stalls the write-back from cycle 200 to
  1,200 of a frame, so that the 32 output slots fill, and three of its
  six cases fail::

      tests/unit/merge/run.sh on rtl/: exit 0, 6 PASS, 0 FAIL
      tests/unit/merge/run.sh with tests/mutants/s3-31-merge-pixel-ready.patch: exit 1, 3 PASS, 3 FAIL
      hdr beat 49: got 0c195ae70928284523837b6846f53dab3b274e9c42c51f74367a4b9171ec7717 expected 7afb59886aaa31927a4b04a885d65e241ab7005c315705a83441300958392e12

* Mutant 15 of seed 4 keeps the luma FIFO from counting 16 tiles held.
  The luma bench (``tests/unit/luma/run.sh``) holds the luma write-back
  for 1,500 cycles, and all six cases fail::

      tests/unit/luma/run.sh on rtl/: exit 0, 6 PASS, 0 FAIL
      tests/unit/luma/run.sh with tests/mutants/s4-15-luma-held.patch: exit 1, 0 PASS, 6 FAIL
      more than 16 tiles held

The other survivors were sent to ``make mutant-equiv
MUTANT=tests/mutants/NAME.patch``. Jobs that run 28 had answered kept the
default budget of 600 s, and the others ran with ``MUTANT_BUDGET=1800``.
Section 3 gives every job, and the checker's lines are in
``tools/excerpts/38_mutant_equiv14.txt``. The place below is that of
``mutants.csv``, in ``rtl/``.

.. list-table:: Survivors and answers
   :header-rows: 1

   * - Draw, number
     - Place
     - Mutant
     - What it changes
     - Answer
   * - seed 3, 31
     - ``hdr_merge.sv:42``
     - merge pixel READY always high
     - pixels taken without room in the merge output; in the block the
       raw reads stay within 32 tiles of the compensator and 16 of the
       luma FIFO, which keeps the output under 32 tiles
     - caught by the merge unit bench
   * - seed 4, 15
     - ``hdr_luma.sv:48``
     - luma FIFO never counts 16 tiles held
     - a seventeenth raw tile taken; in the block raw reads are held to
       16 ahead of the FIFO's releases
     - caught by the luma unit bench
   * - seed 1, 11
     - ``hdr_comp_fill.sv:258``
     - in the right-edge test of the fill alignment, sample 6 taken as 7
     - nothing, since block origins are even and the right tail is a
       multiple of 8, so exactly one sample beyond the edge never occurs
     - proved equivalent on ``hdr_comp``
   * - seed 1, 15
     - ``hdr_merge_output.sv:121``
     - chip enable of merge output macro 0 held high
     - the macro's clock gate stays open and the macro reads at the read
       pointer in every cycle without a write; its read data are taken
       only in the cycle after a read of the original, which reads the
       same word
     - stays; the proof finds the difference at the macro's clock and
       chip enable pins
   * - seed 2, 101
     - ``hdr_merge_output.sv:121``
     - chip enable of merge output macro 1 held high
     - as 15 of seed 1, on the other macro
     - stays; as 15 of seed 1
   * - seed 2, 8
     - ``hdr_fetch_vwalk.sv:63``
     - row end of the vector walk after a pass always one row further
     - the read side's vector tags, once the NoC has returned some 240
       vector beats that were never requested (height 540, one beat a
       row, in a scratch simulation of the walk alone)
     - stays; not proved, since every unit with a free read channel
       differs
   * - seed 2, 10
     - ``hdr_me_window.sv:50``
     - window beat READY not low in the core reset
     - a window beat taken in the reset drives the window macros'
       address and data pins while their write enable is low
     - stays; the proof finds the difference at those macro pins only
   * - seed 2, 12
     - ``hdr_recon.sv:413``
     - ``m_axi_bready`` is ``!core_rst`` alone
     - BREADY high after a core reset and after a drain, when no write is
       outstanding; the specification does not fix BREADY outside reset
     - stays; the proof finds the difference at ``m_axi_bready``
   * - seed 3, 0
     - ``hdr_comp_fill.sv:127``
     - compensation beat READY not low in the core reset
     - a compensation beat taken in the reset, which clears the fill and
       the read data path at the same edge
     - stays; proof on ``hdr_recon`` without an answer
   * - seed 2, 110
     - ``hdr_me_support.sv:187``
     - kept tile above loaded at every edge of its clock gate
     - the kept tile above after a core reset; every upper tile that
       reads it after a reset follows one that loads it
     - stays; proof on ``hdr_me`` without an answer
   * - seed 4, 92
     - ``hdr_me_support.sv:186``
     - kept tile above also loaded by a lower tile while its gate is open
     - the same, in the cycle in which the reset is asserted
     - stays; proof on ``hdr_me`` without an answer
   * - seed 2, 112
     - ``hdr_me_vectors.sv:265``
     - macro of the pending vector word follows the pass parity
     - the macro of a word still waiting when the parity changes; the
       word is granted within one candidate fetch, a tile slot earlier
     - stays; proof on ``hdr_me`` without an answer
   * - seed 4, 95
     - ``hdr_me_ctrl.sv:223``
     - last-tile flag cleared outside reset
     - ``frame_on`` stays set after the last tile, where ``next_valid``
       already holds the estimator, and ``busy`` feeds only an assertion
     - stays; proof on ``hdr_me`` without an answer
   * - seed 4, 2
     - ``hdr_fetch.sv:250``
     - bit 15 of the reset value of the frame's previous raw base
     - the copy before the first START, which loads it before any use
     - stays; proof on ``hdr_recon`` without an answer

Of the 14 survivors, two are caught, one is proved and eleven stay.

The two new survivors sit on the macro clock gates of release 1.4. The
wrapper's chip enable opens the macro's gate as well as driving its
``ce_in`` pin, so holding it high also runs the macro's clock. The proof
compares the macros at their pins and finds exactly that difference,
and no output can show the extra reads, since the beat registers load
only in the cycle after a read. A complete proof that no output changes
needs the macro's behaviour inside the unit. A trial with the
behavioural model of ``sim/fakeram_256x64.sv`` in place of the macro's
view, made with a changed copy of the proof script that is not part of
the project, gave no answer in any of its four jobs at 600 s, the
netlist's own proof included, and none in the claim of mutant 15 at
1,800 s (it stopped at 1,228 s). Both therefore stay listed.

Mutant 8 cannot be proved on any unit that holds the read pins. The drawn
mutant is in the walk of the response side (``u_fetch.u_r.u_pvec_walk``),
which steps on every vector beat at the read pins. After the frame's last
pass its row end grows by two a pass instead of one, and its tags part
from the original's once the count wraps past 1,023. The request side's
walk, which the patch also changes, stops at ``done``, and the mutant
sets ``done`` on the same pass as before. A NoC that returns more vector
beats than were requested breaks AXI4, so no test within the
specification reaches it.

The proofs without an answer (exit 2) each ended at about two thirds of
the 1,800 s budget, when the search for a relation between the registers
used up its share, and found none. Each of these mutants leaves some
registers in a state after the reset, or between uses, that the original
never holds, so equal registers are no relation. An undecided proof
counts as none. The checker named a setting for registers without a
reset under which they might pass. It lets the original's start be
chosen after the reset has run, so it could pass a mutant whose only
effect is the state that a reset leaves, and it was not tried.

3 Proofs
--------

Each job's verdict and wall time are from its report. Each netlist is
proved against the other design's RTL, which is the claim, and against
its own RTL (the last column gives the mutant netlist first). Jobs ran at
one to three threads, pinned to the same seven cores as the draws.

.. list-table:: Proof jobs (wall seconds)
   :header-rows: 1

   * - Mutant
     - Unit
     - Budget
     - Mutant netlist, original RTL
     - Original netlist, mutant RTL
     - Own RTL, both netlists
   * - seed 1, 11
     - ``hdr_comp``
     - 600
     - equivalent, 8
     - equivalent, 9
     - equivalent, 8 and 8
   * - seed 2, 93 (set aside)
     - ``hdr_fetch_lwalk``
     - 600
     - equivalent, 2
     - equivalent, 2
     - equivalent, 1 and 2
   * - seed 4, 29 (set aside)
     - ``hdr_fetch_lwalk``
     - 600
     - equivalent, 2
     - equivalent, 2
     - equivalent, 1 and 1
   * - seed 1, 15
     - ``hdr_merge_output``
     - 1,800
     - not equivalent, 1
     - not equivalent, 1
     - equivalent, 1 and 1
   * - seed 2, 101
     - ``hdr_merge_output``
     - 1,800
     - not equivalent, 2
     - not equivalent, 1
     - equivalent, 2 and 1
   * - seed 2, 10
     - ``hdr_recon``
     - 600
     - not equivalent, 80
     - not equivalent, 75
     - equivalent, 228 and 90
   * - seed 2, 12
     - ``hdr_recon``
     - 600
     - not equivalent, 116
     - not equivalent, 110
     - equivalent, 248 and 239
   * - seed 3, 0
     - ``hdr_recon``
     - 1,800
     - no answer, 1,319
     - no answer, 1,290
     - equivalent, 203 and 208
   * - seed 4, 2
     - ``hdr_recon``
     - 1,800
     - no answer, 1,335
     - no answer, 1,394
     - equivalent, 200 and 219
   * - seed 2, 110
     - ``hdr_me``
     - 1,800
     - no answer, 1,186
     - no answer, 1,186
     - equivalent, 12 and 14
   * - seed 4, 92
     - ``hdr_me``
     - 1,800
     - no answer, 1,196
     - no answer, 1,180
     - equivalent, 14 and 12
   * - seed 2, 112
     - ``hdr_me``
     - 1,800
     - no answer, 1,189
     - no answer, 1,189
     - equivalent, 11 and 12
   * - seed 4, 95
     - ``hdr_me``
     - 1,800
     - no answer, 1,206
     - no answer, 1,188
     - equivalent, 12 and 11

The not-equivalent verdicts name the points that differ: the clock and
``ce_in`` pins of ``g_sram[0]`` (15) and ``g_sram[1]`` (101) of the merge
output, ``waddr_in`` of window macro 0 (10) and ``m_axi_bready`` (12).

4 Not run
---------

Seeds above 4 were not drawn, and the draws were not repeated after the
patches, since the unit benches do not enter the sign-off's check. The
proofs of mutant 8 were not run. The proofs without an answer were not run
beyond 1,800 s, and none was tried with the relaxed setting for registers
without a reset. The model trial ran on mutant 15 alone, not on 101.
The three mutants set aside on the compensation buffers and in the
estimator were not proved. Coverage and the bench were not run, since
nothing under ``rtl/`` or ``tb/`` changed.
