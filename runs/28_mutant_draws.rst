.. ======================================================================
.. 28_mutant_draws.rst
.. Mutant draws on the release 1.3 RTL
.. ======================================================================

Run 28: mutant draws on the release 1.3 RTL
===========================================

The draws of run 23 were made on the RTL before the four-beat raw skid
and left ten survivors without a test or a proof. Seeds 1 to 4 were drawn
again on the release 1.3 copy (``make r13-copy``, the release 1.2 RTL
with ``eco/r13/01-rtl.patch``), each with its own output folder::

    signoff run signoff/hdr_recon_r13.toml --only mutants --seed N -j 4 --out build/signoff/mut_seedN

The register tests of the change were not yet in ``eco/r13`` for the
first four draws, and the frozen bench fails its ``registers`` run on the
patched RTL (CTRL reads 0000000e after ones, 0x058 answers OKAY). Those
draws therefore ran on a bench whose register run was only brought to
metal revision 1, CTRL bit 3 writable and 0x05C in place of 0x058 among
the unmapped addresses. The draws marked b ran after the new tests, on
the bench patched with ``02-bench-registers.patch`` as of commit
``1e9e501`` and then ``03-bench-mutants.patch``. The draws of a seed are
the same mutants, since the draw depends on the RTL alone.

1 Draws
-------

Each figure below is from the draw's ``report.json``. The ten survivors
of run 23 survive again on the release RTL, where the kept luma above and
the vector word macro of seed 2 are numbered 110 and 112 (109 and 111
before). Seed 4 adds six.

.. list-table:: Mutant draws
   :header-rows: 1

   * - Draw
     - All: caught of 30
     - Control: caught of 20
     - Survivors
     - Seconds
   * - seed 1
     - 29
     - 20
     - 11
     - 421
   * - seed 1 b
     - 29
     - 20
     - 11
     - 451
   * - seed 2
     - 27
     - 17
     - 8, 10, 12, 106, 110, 112
     - 585
   * - seed 2 b
     - 27
     - 18
     - 8, 10, 12, 110, 112
     - 620
   * - seed 3
     - 28
     - 19
     - 0, 31, 105
     - 438
   * - seed 3 b
     - 28
     - 20
     - 0, 31
     - 406
   * - seed 4
     - 27
     - 17
     - 2, 15, 30, 92, 93, 95
     - 542
   * - seed 4 b
     - 28
     - 18
     - 2, 15, 92, 95
     - 435

Every draw passes the bars (26 of 30 and 14 of 20). The proofs of the
command set aside or replaced the same mutants in both draws of a seed.

2 Survivors
-----------

Four survivors were answered by tests in ``eco/r13/03-bench-mutants.patch``.
Each test was first run on the draw's mutated RTL, built with the draw's
``bench0`` command and the new bench, and the b draw then caught the
mutant in the run named below. Every run passes with no mutant on.

* ``narrow``: every configuration register is written once the tall
  frame (24 x 10) has started, with bits 8 and 24 flipped, so that each
  base moves out of the memory window. The frame must end as before on
  the copies taken at START, and every register must then read the value
  written. Mutant 106 of seed 2 made the window strips of pass 1 read the
  written LUMA_PREV::

      ERROR: NoC checker, cycle 2086: window strip 24 (pass 1, column 0) read at 1080118000 of 5 beats, expected 0080018000 of 5 beats

* ``oddrows``: the NoC model raises ARREADY, AWREADY and WREADY only in
  the cycle after a VALID that is still waiting, which AXI4 allows a
  subordinate to do. Mutant 105 of seed 3 loaded the AR pin register only
  when ARREADY was high, so no request ever left and the watchdog ended
  the run at 60,000 cycles.
* ``edges``: the NoC model holds WREADY low for 64 cycles after the third
  beat of every burst. Mutant 93 of seed 4 loaded entry 3 of the HDR
  write buffer whenever its write pointer stood at 3, which overwrites a
  held fourth beat with that of the next tile::

      ERROR: case edges: output beat at 00800011e0 differs first at byte 0 (address 00800011e0)

* ``workload``: coherent motion must run at the estimator's tile slot of
  20 cycles (the plan, section 6.4), not only under the target of 24.
  Mutant 30 of seed 4 counted a vector word taken in every idle cycle of
  the write-back, so the room count drifted and held back tile starts. It
  measured 21.89 cycles a tile against 19.78 before the check was written.

The other survivors cannot be caught by a test that keeps to the
specification, or no test has been found. A proof was tried with ``make
mutant-equiv MUTANT=eco/r13/mutants/NAME.patch``, which synthesizes the
unit named in the patch from the RTL and from the mutated copy and proves
each netlist against the other RTL and against its own (``tools/README.rst``
section 4). It failed as it should on survivor 12 of seed 2, with the
difference at ``m_axi_bready``. The checker's lines are in
``tools/excerpts/28_mutant_equiv.txt``.

.. list-table:: Survivors and answers
   :header-rows: 1

   * - Draw, number
     - Mutant
     - What it changes
     - Answer
   * - seed 2, 106
     - ``u_fetch.u_ar.win_base`` loaded in every cycle
     - window strips after the first pass follow LUMA_PREV written while
       busy
     - caught by ``narrow``
   * - seed 3, 105
     - ``u_fetch.u_ar.u_ar_stage`` advances only with ARREADY
     - no AR request before ARREADY, a deadlock with a NoC that waits for
       ARVALID
     - caught by ``oddrows``
   * - seed 4, 93
     - HDR buffer entry 3 clocked whenever the write pointer is 3
     - the fourth beat of a tile held by WREADY is overwritten by the next
       tile's
     - caught by ``edges``
   * - seed 4, 30
     - ``vwb_pop`` of the estimator taken from ``!vwb_valid``
     - tile starts held back, 21.89 cycles a tile
     - caught by ``workload``
   * - seed 1, 11
     - in the right-edge test of the fill alignment, sample 6 taken as 7
     - sample 6 of a block with exactly one sample beyond the right edge;
       block origins are even and the right tail is a multiple of 8, so
       that count is always even
     - proved equivalent on ``hdr_comp``, four jobs in 37 s
   * - seed 2, 12
     - ``m_axi_bready`` is ``!core_rst`` alone
     - BREADY high in the first cycle after a core reset and after a
       drain, when no write is outstanding; the specification does not
       fix BREADY outside reset
     - stays; the proof finds the difference
   * - seed 2, 8
     - row end of the vector walk after a pass always one row further
     - the row end after the last pass of a frame, once the walk is done
     - stays; proof on ``hdr_fetch`` without an answer at 600 s
   * - seed 2, 10
     - window beat READY not low in the core reset
     - a window beat taken in the reset lands in the first entry of the
       beat queue, whose pointers the reset clears, and drives the window
       macros' address and data pins while their write enable is low
     - stays; the proof finds the difference at those macro pins only
   * - seed 3, 0
     - compensation beat READY not low in the core reset
     - a compensation beat taken in the reset, which clears the fill and
       the read data path at the same edge
     - stays; proof on ``hdr_recon`` without an answer at 600 s
   * - seed 2, 110
     - kept tile above loaded at every edge of its clock gate
     - the kept tile above after a core reset; every upper tile that
       reads it after a reset follows one that loads it
     - stays; proof on ``hdr_me`` without an answer at 600 s
   * - seed 4, 92
     - kept tile above also loaded by a lower tile while its gate is open
     - the same, in the cycle in which the reset is asserted
     - stays; not proved (as 110)
   * - seed 2, 112
     - macro of the pending vector word follows the pass parity
     - the macro of a word still waiting when the parity changes; the
       word is granted within one candidate fetch, a tile slot earlier
     - stays; proof on ``hdr_me`` without an answer at 600 s
   * - seed 4, 95
     - last-tile flag cleared outside reset
     - ``frame_on`` stays set after the last tile, where ``next_valid``
       already holds the estimator, and ``busy`` feeds only an assertion
     - stays; proof on ``hdr_me`` without an answer at 600 s
   * - seed 4, 2
     - bit 15 of the reset value of the frame's previous raw base
     - the copy before the first START, which loads it before any use
     - stays; not proved
   * - seed 3, 31
     - merge pixel READY always high
     - pixels taken without room in the merge output; the raw reads stay
       within 32 tiles of the compensator and 16 of the luma FIFO, which
       keeps the output under 32 tiles
     - stays; not proved
   * - seed 4, 15
     - luma FIFO never counts 16 tiles held
     - a seventeenth raw tile taken; raw reads are held to 16 ahead of
       the FIFO's releases
     - stays; not proved

Of the 16 survivors, four are caught, one is proved and eleven stay.
A proof on a unit is complete, since the unit's inputs are free, but the
unit must hold whatever rules the mutant out. For 11 that is the even
block origin of ``hdr_comp_request``. For 110 and 92 it is the walk of
``hdr_me_ctrl``: with ``unit: hdr_me_support`` the tile above can be read
right after a reset, and both proofs found that difference, so their
patches now name ``hdr_me``. The proofs
without an answer (exit 2) each used their 600 s, and an undecided proof
counts as none. The invariants behind 31 and 15 join the fetch, luma,
compensator and merge units, and were not tried.

3 Bench cost
------------

The bench passed all 12 runs (``--only lock,design,bench``) with the
register tests alone and with both patches. The processor time is the sum
of the runs' own figures, and ``reset_core``, which the new tests do not
touch, varied with the load of the machine.

.. list-table:: Bench before and after the new tests
   :header-rows: 1

   * - Figure
     - 02 (``r13_bench_a``)
     - 02 and 03 (``r13_bench_b``)
   * - Processor time of the 12 runs
     - 17.4 s
     - 20.7 s
   * - of it ``reset_core``
     - 16.2 s
     - 18.7 s
   * - ``edges`` frame cycles
     - 1,553
     - 3,941
   * - ``oddrows`` frame cycles
     - 5,834
     - 5,921

Both stay under the 40 s that the command aims at. The W pauses lengthen
``edges`` and waiting for VALID lengthens ``oddrows``. The other figures
are unchanged::

    bench_tile_cycles=19.78 bench_cycles=4454 bench_tile_cycles_incoherent=21.47 bench_cycles_tall=5513

What was not run: the draws with the register run of ``02`` alone,
before ``03``; coverage on the patched bench; the draws on the release
1.2 configuration; proofs of 92 on ``hdr_me`` and of 2, 31 and 15. The draws before the tests
used a register run that differs from ``02``, so their register-file
mutants are not comparable with the b draws; no survivor lies in the
register file.
