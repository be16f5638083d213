.. ======================================================================
.. 14_measurement.rst
.. Tile-rate measure and worst-case frame for release 1.1
.. ======================================================================

Run 14: tile-rate measure and worst-case frame
==============================================

Release 1.1 walks the tiles in passes of two tile rows, a column at a time,
and writes HDR, luma and vector outputs in that order. The tile rate of
release 1.0 was taken between the HDR writes of tile ``(tx, ty)`` and tile
``(tx, ty+1)``, a row period, which has no meaning once a row is no longer
written as a run. The incoherent frame of 1.0 also fell short of the worst
case that the targets name: 121 of its 480 vectors had ``dx`` a multiple of
4, whose blocks span one tile column, and blocks at the left and right
frame edges were clamped to one column. Its frame was built tile by tile in
raster order against the spatial candidates, which the new walk changes.

The testbench now logs the AW handshake of every HDR burst, takes the tile
from its address, and measures a set of whole passes from the last tile
written before the set to the last tile of the set (``doc/plan.rst``
section 10). It fails when the set is not one unbroken run of writes, a
tile is missing or written twice, or the frame has too few rows. The
incoherent frame is rebuilt on a luma ramp with one vector a diagonal, so
that candidate T0 gives every estimate in any walk order, with no ``dx`` a
multiple of 4 and every block inside the frame's columns
(``tests/cases/README.rst``). The NoC model's behaviour and its checks were
split into ``tb/hdr_noc_model.sv`` and ``tb/hdr_noc_checker.sv``.

All figures below come from the release 1.0 RTL (commit ``660691f``) in
Verilator, from ``signoff run signoff/hdr_recon.toml --only bench`` and
from the same bench binary with ``+first_row`` and ``+last_row``. The old
frame was regenerated from the old generator in a scratch folder, byte for
byte the committed one, and is not kept.

1 Measure against measure
-------------------------

The new measure must give the figures of 1.0 over the rows that 1.0
measured. The table compares the two measures on the same runs.

.. list-table:: Tile rate on the 1.0 RTL, cycles a tile
   :header-rows: 1

   * - Frame
     - Rows
     - 1.0 measure
     - New measure
     - Difference
   * - incoherent, 1.0 frame
     - 7 to 13
     - 27.95
     - 28.12
     - +0.6%
   * - workload
     - 1 to 3
     - 23.97
     - 23.79
     - -0.8%
   * - workload
     - 2 to 3
     -
     - 23.95
     -
   * - incoherent, new frame
     - 7 to 13
     - 30.13
     -
     -
   * - incoherent, new frame
     - 8 to 13
     -
     - 29.81
     -

The 1.0 measure averages the row period over every column, the new one
takes the span of the last column alone, and the two differ by the spread
of the tiles within a row. The new frame on the 1.0 RTL gave::

    incoherent: rows 8 to 9, 30.33 cycles a tile
    incoherent: rows 10 to 11, 30.23 cycles a tile
    incoherent: rows 12 to 13, 28.88 cycles a tile
    incoherent: rows 8 to 13, 29.81 cycles a tile
    incoherent: 23.29 read beats a tile over the frame
    FIGURE tile_cycles_incoherent 29.81
    ERROR: incoherent: 29.81 cycles a tile, 8K60 allows 28.6 (cycle 14630, test incoherent)

Over the frame the read data channel carries 23.3 beats a tile, against 21.1
for the 1.0 frame, because every tile now reads two blocks of two tile
columns. The run takes 0.18 s in Verilator and 0.9 s in the simulator,
compile included there.

2 Refusals
----------

The workload and incoherent runs measure synthetic logs of a 4 x 6 frame
before the frame runs, two in row and pass order that must measure and
seven that must not::

    measurement self-test: faulty log 0 refused: tile (1, 3) not written
    measurement self-test: faulty log 1 refused: tile (1, 2) written twice
    measurement self-test: faulty log 2 refused: rows 2 to 3 not contiguous in write order, 1 other tiles written among them
    measurement self-test: faulty log 3 refused: HDR write 14 at 0080001c00 is no tile of the frame
    measurement self-test: faulty log 4 refused: rows 3 to 4 not contiguous in write order, 6 other tiles written among them
    measurement self-test: faulty log 5 refused: the frame has 6 tile rows, too few for row 7
    measurement self-test: faulty log 6 refused: no tile written before row 0

With the contiguity test taken out of a scratch copy, the self-test failed
the workload run::

    ERROR: measurement self-test: faulty log 2 measured 23.50 cycles a tile (cycle 0, test workload)
    ERROR: measurement self-test: faulty log 4 measured 42.38 cycles a tile (cycle 0, test workload)

The incoherent run with ``+first_row=14 +last_row=21`` failed and printed
no figure::

    ERROR: incoherent: tile rate over rows 14 to 21 not measured: the frame has 20 tile rows, too few for row 21 (cycle 14170, test incoherent)

3 Frame and model split
-----------------------

The generator's method was checked against a scratch copy of the model
that walks in passes of two tile rows and takes the upper neighbour in
place of the above-right candidate for the lower tile of a pass. It wrote
the same four files, and over 20 further scene seeds the first draw met
every count with both models.

The twelve runs were traced before and after the split, every VALID and
READY of the AXI4 master and every handshake with its payload, cycle by
cycle: the traces of all twelve runs are the same. With the 28.6-cycle
bound lifted in scratch copies, so that every run passes, sign-off's
coverage and mutants gave the same results before and after the split:
99.79% of lines and 99.55% of branches, 30 of 30 mutants and 19 of 20 in
control logic caught, with the same verdict and the same catching run for
every mutant. The only survivor is number 105, the reset value of
``done_ty``, as in release 1.0.

4 Open items
------------

The incoherent run fails on the 1.0 RTL at 29.81 cycles a tile, over the
28.6 of 8K60, so the bench check fails and coverage and mutants are not
judged on the committed testbench. These stand in ``signoff/pending``
until the walk in passes brings the rate down. The eleven other runs pass,
in Verilator and in the simulator, where the random start of ``reset_both``
is Verilator's alone. Gate-level runs, the rest of sign-off
and the flow were not run. The plan's section 6, the interface's section
3.4, the integration notes, the design review and the README still give
the 27.95 of run 11 for the 1.0 frame.
