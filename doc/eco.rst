.. ======================================================================
.. eco.rst
.. Metal-only changes with the spare cells
.. ======================================================================

##################################
hdr_recon metal-only changes
##################################

Release 1.2 of hdr_recon carries spare cells, so that a fix after the
masks are made can change only metal and via layers. A change is written
as a short list of new gates and connections. The metal-only stage maps
each new gate onto the nearest free spare of its kind, reconnects it, and
routes only the nets that it touched, while every other wire stays as
released. The result is signed off against the released layout with the
base layers and every metal and via layer frozen except the changed nets.

1 Spare cells
=============

The spares are created after global placement (``flow/spares.tcl``),
placed in the gaps nearest their grid points and fixed. Groups stand on a
regular grid over the standard-cell area, so that every standard-cell
site lies within 20 um of a group centre (19.7 um at most on the release
1.2 layout, run 25). Further clusters of delay cells stand along the pin edge of
each macro, just outside its halo, where the hold buffers of its inputs
are placed. The release 1.2 layout holds 57 groups and 44 macro-edge
clusters, 1,316 cells in all, which is 1.46% of the placed logic cells and
141 um2.

Each group holds the cells in the table below. Every instance is named
``spare_gNN_ROLE`` after its group and role, and every cell is the LVT
variant (``_ASAP7_75t_L``).

.. list-table:: Contents of a group
   :header-rows: 1

   * - Roles
     - Cell
     - Use
   * - ``inv0``, ``inv1``
     - INVx1
     - inverter
   * - ``inv2``
     - INVx2
     - inverter of twice the drive
   * - ``buf0``, ``buf1``
     - BUFx2, BUFx4
     - buffers
   * - ``nand0``, ``nand1``
     - NAND2x1
     - two-input NAND
   * - ``nor0``, ``nor1``
     - NOR2x1
     - two-input NOR
   * - ``aoi``, ``oai``
     - AOI21x1, OAI21x1
     - and-or-invert and or-and-invert
   * - ``xor``
     - XOR2x1
     - two-input XOR
   * - ``sel``
     - AO22x1
     - 2:1 select, with an inverter on the select, since the kit has no
       2:1 multiplexer
   * - ``hb1``, ``hb2``, ``hb4``
     - HB1xp67, HB2xp67, HB4xp67
     - hold delay cells
   * - ``dff0``, ``dff1``
     - SDFHx1
     - scan flops, output QN only
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - ties

A macro-edge cluster ``spare_eMM_K`` holds ``hb1``, ``hb2``, ``hb4`` and
its own ``tielo``. Every input of a combinational spare, and the D input
of each spare flop, is on its cluster's low tie net ``spare_gNN_lo`` (or
``spare_eMM_K_lo``), so that cutting one connection frees it. Outputs are
open. The flops have SE on ``scan_en`` and are stitched into the scan
chains by SI and QN. Each takes the clock of the design flop nearest to
it, the second flop of a group the nearest other clock, so that a group
offers two leaves of the tree. Of the 114 spare flops of the release 1.2
layout, 17 hang on the ungated clock ``clk`` and the others behind 53
different clock gates (``own-spares`` lists them). Combinational spares and ties
are dont_touch. The flops are dont_touch from the clock tree on, since the
tree builder stops at a dont_touch flop.

2 Base-layer digest
===================

A metal-only change must start from the taped-out layout, not from a
rebuild that happens to differ in one legalized cell or filler. The
release commits a digest of its base layers, ``signoff/base_digest.json``,
which ``scripts/base_digest.py`` writes from ``build/final`` with
``make base-digest``. ``make base-digest-check`` compares a rebuilt final
layout with it and fails on any difference. The digest holds the items in
the table below.

.. list-table:: Contents of the digest
   :header-rows: 1

   * - Item
     - Source
     - Contents
   * - ``die``
     - DEF
     - die area
   * - ``instances``
     - DEF components
     - count, masters with their counts, and a SHA-256 of every instance's
       name, master, place and orientation, macros, taps, fill and spares
       included; hashes of the same lines by row and by 10 um band of x,
       which locate a difference
   * - ``gds``
     - GDS
     - for every cell under the top cell, a SHA-256 of its shapes on the
       base layers and of its placements of cells that hold base shapes;
       the same for the top cell; shape counts by layer
   * - ``tools``
     - tool commands
     - versions of the router, synthesis and the GDS tool
   * - ``routing_sha256``
     - DEF
     - SHA-256 of the DEF after its components (pins, blockages and
       wiring); compared as a note only

The base layers are every GDS layer of the kit except the routing metal
and its vias. Metal is taken from the layer map of the kit's KLayout
technology file (M1 to M9 and V1 to V9, layers 19, 20, 21, 25, 30, 35, 40,
45, 50, 55, 60, 65, 70, 75, 80, 85, 90 and 95). V0, which joins the cells'
local interconnect to M1 inside the cell layouts, is held with the base
layers. Via cells of the top hold only metal and are left out, so a
change of wiring does not change the GDS part of the digest. Shapes are
hashed as KLayout prints them, sorted, so the order in the file and the
GDS header's date do not count. A tool version that differs from the
digest's is printed as a note and does not fail the check.

The check was seen to fail on a copy of the final layout with one filler
cell moved by one site (0.054 um) in both the DEF and the GDS. It named
the row and the 10 um band that changed, the 73 instances in them, and the
top cell's GDS placements (run 25).

3 Running a change
==================

A change starts from the release rebuilt by ``make gds``. The stage does
not remake that start. It checks it against the committed digest and
refuses to go on if they differ.

.. code-block:: sh

   make gds
   make eco-synth ECO_RTL_PATCH=eco/fix.patch ECO_BUILD=build/fix
   make metal-eco ECO_CHANGES=eco/fix.eco ECO_DIR=build/fix/metal_eco

``eco-synth`` applies the RTL patch to a copy of ``rtl/`` in
``ECO_BUILD`` and synthesizes that copy, and the final netlist is proved
against its synthesis. ``metal-eco`` runs these steps in ``ECO_DIR``:

#. The start (``ECO_START_DIR``, by default ``build/final``) is compared
   with ``signoff/base_digest.json``.
#. In a scratch session read from the start's DEF, each new gate is mapped
   onto the nearest free spare of its function, measured from the pins
   that it will join (``flow/metal_eco.tcl``). A flop goes only to a spare
   whose clock, traced back through the tree's buffers and inverters,
   comes from the clock gate or port that the change names.
#. Inputs that the change uses are cut from the tie and connected.
   Every net that gained or lost a pin is to be routed. The others become
   special nets, their wires turned into special shapes, so that the
   router keeps them. The clock trunks keep M6 and M7
   (``flow/tech_rules.tcl`` and the router's hook).
#. Global and detailed routing of the changed nets only.
#. Their wiring is spliced into a copy of the start's DEF
   (``scripts/metal_eco.py``), which leaves every other line as it was.
#. From the spliced DEF, a database with dont_touch on every spare but
   those used, the netlist, a routing check that must find as many
   markers as the start's, and the GDS (``flow/gds_merge.py``).

``report.txt`` lists the spares used with their distance from the pins
that they serve, the nets rerouted and their wirelength.

The change list has one statement a line. Net names are those of the
final layout, and a name that no net has makes a new net. Pins are the
kit's pin names.

.. list-table:: Statements of a change list
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``gate NAME FUNCTION PIN=NET ...``
     - a new gate on a spare; FUNCTION is INV, BUF, NAND2, NOR2, AOI21,
       OAI21, XOR2, AO22, DELAY1, DELAY2, DELAY4, SCANFLOP or TIEHI, or a
       cell name such as INVx2 for one drive. A constant 0 is the net
       ``spare_gNN_lo`` of a group, named as an existing net
   * - ``clock=ROOT``
     - on a SCANFLOP gate, the clock gate instance or port whose clock it
       needs
   * - ``cut INSTANCE/PIN``
     - disconnects a pin of the design
   * - ``connect INSTANCE/PIN NET``
     - moves a pin of the design to a net

A spare flop's QN already drives the next flop's SI in its chain. A net
named on QN stands for that chain net, so the flop stays in the chain and
its output gains the change's loads.

The change is signed off by a configuration of its own, such as
``signoff/hdr_recon_eco.toml`` for the trial. Its ``[frozen]`` table
starts from the release's final DEF and keeps ``base_layers``, ``pins``
and ``outline`` and every metal and via layer, except the nets of
``report.txt`` by name. Equivalence compares the final netlist with the
synthesis of the patched RTL. Timing, the rule report
(``make own-rules``) and the clock checks (``make own-clock-*``) are rerun
with ``CHECK_DEF`` and ``CHECK_DIR`` set to the change's folder.

The ``own-spares`` check holds every spare to its placement record, with
its inputs tied and its output open. After a change, ``SPARES_USED`` names
the stage's ``plan.txt``, and the spares listed there may leave their ties
and drive nets. They still keep their place, master, clock and scan
connections, and a listed spare that left no tie is a fault.

.. code-block:: sh

   make own-spares CHECK_DEF=build/fix/metal_eco/hdr_recon.def CHECK_DIR=build/fix/checks \
       SPARES_USED=build/fix/metal_eco/plan.txt

4 Limits of a metal-only change
===============================

A change that needs any of the following cannot be made in metal and
needs new base layers:

- A new clock gate, or a register on a gate that no free spare flop
  hangs on. A spare flop can be clocked only by the leaf that it sits on.
- More flops or cells of one kind than the groups near the change hold.
  A group has two flops, one XOR and one select. A gate mapped to a group
  far from its pins adds wire delay that the path may not afford.
- A flop with an asynchronous reset, or a register that needs Q. The
  spare flop has only QN, so the change inverts its D or its load.
- A path that the spares cannot time. Setup suffers from the wire to a
  distant spare and from the spares' low drive. Hold into a macro input
  needs 50 ps at every corner, and a group offers one each of HB1, HB2
  and HB4, the macro-edge cluster one more set.
- A change of a cell's size or threshold voltage, or a new buffer on a
  long net: those are base-layer changes.
