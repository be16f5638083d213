.. ======================================================================
.. 29_base_rebuild.rst
.. Release 1.2 base rebuilt from a clean export
.. ======================================================================

Run 29: release 1.2 base rebuilt from a clean export
====================================================

Release 1.3 changes only metal and via layers of the release 1.2 layout,
and no layout is committed, so its start is the release 1.2 layout
rebuilt by the frozen flow. Two gaps stood in the way. The release commit
``55763c8`` does not pass its own ``make ci``, which stops at the layout
equivalence of the spare flops (run 26). Commit ``88db70c`` mends the
equivalence job, but its make include is among the stamped inputs of
synthesis, so a build after it redoes every stage, and no such build had
been run. The digest of release 1.2 also held only the base layers. A
difference in routing was printed as a note, and the GDS part left out
the metal, so a rebuild that routed one net differently would have passed
while the metal masks to be reused no longer matched the signed-off GDS.

Rebuild
-------

Commit ``0b16c99``, the head of main after the records of release 1.2,
which contains ``88db70c``, was exported with ``git archive``, without
history, into an empty folder with an empty ``build/``, and ``make gds``
ran on eight threads in 5.6 minutes. The flow's summary of
the final stage reads::

    stage final
    slow   setup  worst 66.6 ps
    slow   hold   worst 25.5 ps
    fast   setup  worst 292.2 ps
    fast   hold   worst 10.3 ps
    cells 90071 (taps and fill 537139)
    Design area 29854 um^2 62% utilization.

The synthesized netlist, the final DEF, the final netlist, the SPEF, the
SDC and the router's DRC report are byte for byte those of run 26, and so
those of run 24. The GDS differs from run 26's only in the date fields of
its 177 library and cell headers, which the digest does not read. The
sign-off figures of run 24 are therefore also those of this base.

The base stages read no file that changed after ``0b16c99``. The commits
since then touch the metal-only stage, the digest, the release 1.3
targets and patches, and the documents, and when the release 1.3 targets
later ran in the same build folder from those commits, make found every
stage of the base current and rebuilt none.

Digest with the metal layers
----------------------------

``scripts/base_digest.py`` now hashes each metal and via layer of the GDS
(M1 to M9 and V1 to V9): the wiring and fill drawn in the top cell, and
what every cell holds on the layer, so a changed cell shows too. Each
metal layer also keeps hashes by 10 um column and row, which locate a
difference. In the DEF, each section but the components is hashed, and
so is the wiring of each layer and each of 1,024 groups of nets. The committed digest was regenerated with ``make
base-digest`` from the release 1.2 layout, and its instance and base-layer
parts came out unchanged. With ``--metal-only``, which ``make metal-eco``
passes, any routing or metal difference fails the check. Run on this
base, it gave::

    PASS base digest, metal-only start: equal to signoff/base_digest.json; 627231 instances,
    627210 GDS placements, 158 cells

``make digest-refusal`` copies the final layout twice and, in the second
copy, moves one M3 segment by one track in both the DEF and the GDS
(``scripts/move_wire.py``). On a copy of the release 1.2 layout it took
2.7 minutes. The check passed the unchanged copy and refused the moved
one::

    move wire: net u_regs._0001_, M3 (36.585, 173.223) to (36.585, 175.149) moved east by one
    track (0.036 um)
      GDS M3: top shapes 317546 (+0), area +0.000 um2; 10 um columns 3, rows 17
      DEF NETS differs (94488 statements against 94488)
      DEF wiring differs on M3
      net net20942: M3 at column 3, row 17
      net u_regs._0001_: M3 at column 3, row 17
    FAIL base digest, metal-only start: 6 differences from signoff/base_digest.json; ...

The moved segment keeps its length, so the shape count and area on M3
are unchanged, and the hashes of column 3 and row 17 locate it. The DEF
part narrows a difference to one group of nets by hash (85 nets here) and
names those with wiring on the changed layer in the changed band, the
moved net and ``net20942``.

The digest and the base before and after this run are compared below.

.. list-table:: Base and digest, before and after
   :header-rows: 1

   * - Item
     - Before (release 1.2, run 26)
     - After (run 29)
   * - Source of the base
     - clean clone of ``55763c8``
     - ``git archive`` of ``0b16c99``, no history
   * - ``make ci`` of that source
     - stops at the layout equivalence of the spare flops
     - passes from ``88db70c`` on (run 26)
   * - Final DEF and netlist
     - those of run 24
     - byte for byte those of run 26
   * - Metal and via layers in the digest
     - none; DEF routing as one hash, compared as a note
     - a hash per layer with 10 um columns and rows, DEF routing by layer
       and net group
   * - Start of a metal-only change with one wire moved
     - passes with a note
     - refused, naming M3, the band and the nets
   * - Masks of a change
     - not listed
     - ``make base-masks`` lists each layer as reused or changed (run 30)

Not run
-------

Only ``make gds`` ran on the export. Neither the sign-off nor the own
checks were run again on this base, since its layout is byte for byte
that of run 26, which passed both. ``make ci`` was not run on the export
here; it passed on ``88db70c`` in run 26. The refusal was shown with one
moved wire only, on M3.
