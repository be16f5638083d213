.. ======================================================================
.. 23_product_frame.rst
.. Product-size frames in simulation and further mutant draws
.. ======================================================================

Run 23: product-size frames
===========================

No run had processed a frame of the product's size, because every case
frame fits the NoC model's stored window of 256 KB. The mutation check of
run 20 left one survivor::

    survivor 17 (all): rtl/hdr_fetch.sv:329: bit 14 of 'pass_total - {10'd0, cfg_width}'
    stuck at 0 in 'end else if (setup) begin', in the logic of u_fetch.above_total

The NoC model now generates every word beyond its window from the word's
address and keeps the writes there by beat address, and ``reset_core``
stops product-width frames at addresses around bit 39
(``doc/plan.rst`` section 10). The mutant is a total set at frame start,
not a running count. At 960 x 540 the frame has 258,240 reads of the
luma tile above, and the total without bit 14 is 241,856, reached only at
93% of the frame. With mutant 17 switched on, the 540-row frame stopped
after 16,401 such reads passed all its checks. A frame of 38 rows has a
total of 17,280, so the mutant stops the reads at the 896th, in the
second pass, and ``reset_core`` caught it there::

    ERROR: NoC checker, cycle 813259: luma above read for walk index 3712 passed by
    a raw tile read for walk index 3712, at most 8 outstanding or queued
    ERROR: frame 960 x 38: 896 luma above reads and 3711 tiles done after 200000 cycles,
    expected 0 and 5760

These runs used the RTL of release 1.1, before the four-beat raw skid of
run 22, with the testbench of release 1.2. On the release 1.2 RTL the
whole frame takes 10,871,179 cycles, 20.97 a tile, with every beat equal
to the model (run 24), and the default mutant draw is that of run 24.

The frames of ``reset_core`` (Verilator, sign-off's bench) gave:

.. list-table:: Product-size frames of reset_core
   :header-rows: 1

   * - Frame
     - Stop
     - Tiles done
     - Cycles
     - Cycles a tile
     - Compared with the reference model
   * - 960 x 540
     - 16,401 luma above reads, 17,373 strips
     - 34,707
     - 727,300
     - 20.96
     - 8,880 beats of the first pass, 0 differ
   * - 960 x 38
     - 5,760 tiles
     - 5,780
     - 120,068
     - 20.77
     - none
   * - 960 x 3
     - end of frame (DONE)
     - 2,880
     - 74,833
     - 25.98
     - none

Every write of the tiles done was found once at its address, and every
luma beat and vector matched the generated inputs (luma exactly, vectors
within range with the SAD of their support and match).

The own check ``make own-frame8k`` ran the whole frame in the simulator::

    PASS frame8k: 960 x 540 tiles done (irq, STATUS DONE, TILES 518400), 10880016 cycles,
    20.99 cycles a tile (20.99 after the first pass), every write once at its address,
    2397600 beats equal to the reference model

The reference model took 7.5 minutes on one core (estimation 332 s,
merge 115 s) and the simulation 1.8 minutes. With one digest of the
expected file changed the check failed::

    ERROR: frame8k: beat at 800a39efe0 has digest 142cb3e5, the model gives deadbeef
    FAIL frame8k: test frame8k, 2 errors (bench 2, NoC 0, register port 0), first: ...

The new bench checks were also seen failing on bad inputs in a scratch
copy: one luma byte of the expectation flipped, and one tile more
expected than done::

    ERROR: frame 960 x 540: luma beat at 801001ebe0 is 668f...7c58, expected 668f...7c58
    ERROR: frame 960 x 540: HDR beat 0 of tile (73, 37) at 8008358480 not written
    ERROR: frame 960 x 540: 160526 beats written outside the window, expected 160530

Before it read back written beats, the NoC model returned generated data
for the luma tile above, and the vector check failed on 16,377 vectors of
the passes after the first, so that check has been seen to fail as well.

Mutant draws
------------

Each draw ran ``signoff run signoff/hdr_recon.toml --only mutants`` with
its own ``--out``; the default draw ran with the bench. A survivor was
first tried against every run in the simulator with the draw's mutated
RTL, then answered with a test where the runs did not reach it. Runs
marked b repeat a draw after the new tests.

.. list-table:: Mutant draws
   :header-rows: 1

   * - Draw
     - All: caught of 30
     - Control: caught of 20
     - Equivalent, set aside
     - Survivors
   * - default, run 20
     - 29
     - 20
     - 2, 0 and 3, 0
     - 17
   * - default (``so_mut0``)
     - 30
     - 20
     - 2, 0 and 3, 0
     - none
   * - seed 1
     - 27
     - 20
     - 2, 3 and 1, 0
     - 2, 11, 33
   * - seed 1 b
     - 29
     - 20
     - 2, 3 and 1, 0
     - 11
   * - seed 2
     - 27
     - 17
     - 3, 2 and 2, 1
     - 8, 10, 12, 106, 109, 111
   * - seed 2 b
     - 27
     - 17
     - 3, 2 and 2, 1
     - 8, 10, 12, 106, 109, 111
   * - seed 3
     - 27
     - 19
     - 1, 1 and 2, 0
     - 0, 16, 31, 105
   * - seed 3 b
     - 28
     - 19
     - 1, 1 and 2, 0
     - 0, 31, 105

The survivors and what answered them:

.. list-table:: Survivors
   :header-rows: 1

   * - Draw, number
     - Mutant
     - Test
   * - seed 1, 2
     - ``u_fetch.u_w.u_luma_tile.tx[9]`` stuck at 0
     - caught by the 960 x 3 frame of ``reset_core`` (one-row pass at full
       width, luma strobes)
   * - seed 1, 33
     - ``u_clkrst.u_ctrl_sync.rst``: ``!rst_n`` stuck at 0 in test mode
     - caught by ``phase``, which now resets the control domain in test
       mode and reads SEED
   * - seed 3, 16
     - ``u_fetch.u_w.u_aw_stage.in_ready`` stuck at 1
     - caught by ``latency``, which now holds AWREADY low for 300 cycles
   * - seed 1, 11
     - ``u_comp.u_fill.aligned``, a constant bit in ``j + head_right``
     - open: survives every run, the whole 8K frame compared with the
       model, and every case regenerated with TOL 4095
   * - seed 2, 8, 10, 12, 106, 109, 111
     - vector walk row end, window ready reset, BREADY gate, window base
       load, kept luma above load, vector word macro
     - open: survive every run; a core reset with BREADY high was added
       and does not catch 12
   * - seed 3, 0, 31, 105
     - fill data ready, merge pixel ready, AR stage advance
     - open: survive every run with AWREADY and ARREADY held low

Bench cost
----------

The bench's processor time rose from 1.0 s to 18.4 s (``so_bench1``, last
commit ``78242f6``), 17 to 20 s of it in ``reset_core`` (about 950,000
cycles), under the 40 s that the command aims at. A mutant run is limited
to 10 + 5 times that run's seconds. The bench figures are unchanged::

    bench_tile_cycles=19.78 bench_cycles=4458 bench_tile_cycles_incoherent=23.67 bench_cycles_tall=5549

The mutants check took 425 to 483 s on four cores (284 s in run 20).
Coverage is unchanged at 1,957 of 1,959 lines and 924 of 927 branches.
``signoff run --only gatesim`` on the netlists of release 1.1 (same RTL)
passed all 24 items in 34 minutes on four cores, against 820 s in the
release's sign-off. ``reset_core`` took 200 to 225 s of processor time on
the synthesized netlist and 917 to 964 s on the final one, under the
60-minute time-out that patience 3 gives a gate-level run.

What was not run or not checked: the HDR data beyond the first pass of
the 540-row frame and in the other two frames of ``reset_core`` (the own
check covers them once a release); the 38-row frame catches a lost bit 14
of the above total, not of other totals; the generated inputs are noise,
so the motion is random and most previous vectors are clipped; the own
check compares 32-bit digests, not whole beats.
