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

Release 1.4 gives each group a second AOI21 in place of its INVx2, so
that a change near the register file finds two in its own group (section
5.5), and stands the four REVISION tie cells beside groups (section 1.1).
Its layout holds 57 groups and 44 macro-edge clusters, 1,316 cells.
Release 1.6 sets the groups over the slot's smaller core with the same
reach, and gives each spare flop a planned clock (section 1.2).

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
   * - ``buf0``, ``buf1``
     - BUFx2, BUFx4
     - buffers
   * - ``nand0``, ``nand1``
     - NAND2x1
     - two-input NAND
   * - ``nor0``, ``nor1``
     - NOR2x1
     - two-input NOR
   * - ``aoi0``, ``aoi1``, ``oai``
     - AOI21x1, AOI21x1, OAI21x1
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
chains by SI and QN. Their clocks are described in section 1.2.
Combinational spares and ties are dont_touch. The flops are dont_touch from the clock tree on, since the
tree builder stops at a dont_touch flop.

1.1 REVISION ties
-----------------

The four bits of REVISION come from tie cells in ``hdr_revision``, a
wrapper that synthesis keeps. After the spare groups are placed, each tie
moves from its global place to a free span beside the nearest group and
is fixed and dont_touch. A metal change flips a bit by moving its one
connection to the group's other tie: a bit that reads 1 joins the group's
low tie net, and a bit that reads 0 takes the group's TIEHI. A change of
the map that counts REVISION up from 1 to 2 therefore touches bits 0 and
1. ``own-spares`` finds the ties in the final layout, fails when one
stands more than 5 um from every group or when the opposite tie of its
group is used, and reports each tie with its place and loads.

A bit that changes leaves its tie net without a load, and the stage
removes that net's wire, so every layer that the wire reaches becomes a
new mask. Routing therefore holds the four tie nets to M2 and M3, with
M1 only at the pins (``flow/route.tcl``), after repair and before the
detailed route. The range is stored with the nets, so the ECO rounds
keep it. A bump then changes M1 to M4 and V1 to V3 at most, since the
stage routes its new connections up to M4. ``own-spares`` reports the
metal layers and wire length of each tie net, and fails when one
reaches above M3 or has no wire. Release 1.4 was routed before this
hold, and the tie net of its bit 1 reaches M5 (run 37), so
``own-spares`` fails on that layout.

1.2 Clocks of the spare flops
-----------------------------

The outline's settings choose how a spare flop is clocked
(``spare_clock``). In the base outline (``nearest``), as up to release
1.5, each spare flop takes the clock net of the design flop nearest to
it, the second flop of a group the nearest other clock, so that a group
offers two leaves of the tree. Of the 114 spare flops of the release 1.2
layout, 17 hang on the ungated clock ``clk`` and the others behind 53
different clock gates. On release 1.5's layout 105 of the 114 hang
behind functional clock gates, among them ``spare_g30_dff0`` and
``spare_g31_dff0`` on the register file's gate in ``clk_ctrl``.

In the slot (``planned``) each group has a planned domain. It is
``clk_ctrl`` where at least a quarter of the design flops within 20 um
of the group are on that clock, and ``clk`` otherwise, and at least one
group is given ``clk_ctrl``. Each spare flop takes the nearest ungated net
of its group's domain, and the domain is the seventh column of
``place/spares.txt``. Run 50's layout has 110 spare flops, 108 on ``clk``
and 2 on ``clk_ctrl`` in one group, none behind a gate.

``own-spares`` traces the clock of every spare flop back to the ``clk``
port. It fails on a flop behind a functional clock gate, which is every
gate but the root gate of ``clk_ctrl`` (``u_clkrst.u_ctrl_cg.u_icg``),
and on a flop off its planned domain. The test enables of the gates are
``scan_en`` or ``test_mode``, which only hold a gate open, so they do not
make a gate functional. The base's settings list release 1.5's 105 gated
spare flops with the reason, and its ``own-spares`` reports them as
listed rather than failing.

2 Base-layer digest
===================

A metal-only change must start from the taped-out layout, not from a
rebuild that happens to differ in one legalized cell, one filler or one
wire. Every metal and via mask that the change does not touch is reused
from the release, so the routing must match as well as the base layers.
The release commits a digest of its layout, which ``scripts/base_digest.py``
writes from the final layout with ``make base-digest``, and ``make
base-digest-check`` compares a rebuilt final layout with it. Each outline
names its digest in its settings (``base_digest``), and ``BASE_DIGEST``
takes that path unless it is given. The base outline keeps
``signoff/base_digest.json``, the digest of release 1.5's layout at the
path that release 1.5 gave it, and the slot has
``signoff/base_digest_slot.json``, written from the final layout of
release 1.7 (run 56; release 1.6's digest of run 50's layout stays at
``e87190d``). Built from commits ``9618569`` and ``e87190d`` with
``OUTLINE=base``, the base's final DEF equals release 1.5's and passes
its digest check (runs 48 and 54); release 1.7's RTL no longer builds
it. The digest
holds the items in the table below.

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
   * - ``masks``
     - GDS
     - for every GDS layer, a SHA-256 over the whole tree under the top
       cell, with its shape count, area and placements; for each metal and
       via layer also the hash of every cell and of each 10 um column and
       row of the top cell
   * - ``routing``
     - DEF
     - hashes of each section after the components, of the wiring on each
       layer and of 1,024 groups of nets by name
   * - ``routing_sha256``
     - DEF
     - SHA-256 of the DEF after its components
   * - ``tools``
     - tool commands
     - versions of the router, synthesis and the GDS tool

The base layers are every GDS layer of the kit except the routing metal
and its vias. Metal is taken from the layer map of the kit's KLayout
technology file (M1 to M9 and V1 to V9, layers 19, 20, 21, 25, 30, 35, 40,
45, 50, 55, 60, 65, 70, 75, 80, 85, 90 and 95). V0, which joins the cells'
local interconnect to M1 inside the cell layouts, is held with the base
layers. Via cells of the top hold only metal, so a change of wiring leaves
the ``gds`` part alone and shows in ``masks`` and ``routing``. Shapes are
hashed as KLayout prints them, sorted, so the order in the file and the
GDS header's dates do not count. A tool version that differs from the
digest's is printed as a note and does not fail the check.

By default the check fails on the base layers and the instances and
prints a routing difference as a note. With ``DIGEST_FLAGS=--metal-only``,
which ``make metal-eco`` always passes, any difference in the DEF's
routing or in a metal or via layer fails it too. It then names the layers,
their 10 um columns and rows, and the nets of the changed groups that have
wiring on a changed layer in a changed band.

The check was seen to fail on two altered copies of the release 1.2
layout. With one filler moved by one site (0.054 um) in both the DEF and
the GDS it named the row and band that changed, the 73 instances in them,
and the top cell's GDS placements (run 25). With one M3 wire moved by one
track (0.036 um), which ``make digest-refusal`` makes and checks, the
metal-only check named M3, column 3, row 17 and the moved net, and it
passed the unaltered copy (run 29).

``make base-masks MASK_GDS=FILE`` compares a changed GDS with the digest
layer by layer. It prints each layer as reused or changed, with the change
in shapes, area and placements and the columns and rows where it lies, and
fails if a base layer changed. Its list is the list of new masks in the
release record.

3 Running a change
==================

A change starts from the release rebuilt by ``make gds``, with
``OUTLINE=base`` for a change on the masks of release 1.5 and the
default outline for one on the slot's. The stage does not remake that
start. It checks it against the outline's committed digest and refuses
to go on if they differ.

.. code-block:: sh

   make gds
   make eco-synth ECO_RTL_PATCH=eco/fix.patch ECO_BUILD=build/fix
   make metal-eco ECO_CHANGES=eco/fix.eco ECO_DIR=build/fix/metal_eco

``eco-synth`` applies the RTL patch to a copy of ``rtl/`` in
``ECO_BUILD`` and synthesizes that copy, and the final netlist is proved
against its synthesis. ``metal-eco`` runs these steps in ``ECO_DIR``:

#. The start (``ECO_START_DIR``, by default ``build/final``) is compared
   with ``signoff/base_digest.json`` by the metal-only check.
#. In a scratch session read from the start's DEF, each new gate is mapped
   onto the nearest free spare of its function, measured from the pins
   that it will join (``flow/metal_eco.tcl``). A flop goes only to a spare
   whose clock, traced back through the tree's buffers and inverters,
   comes from the clock gate or port that the change names. In the slot
   that is the ``clk`` port or the root gate of ``clk_ctrl`` (section
   1.2).
#. The greedy pass gives early gates the nearest cells, so a later gate of
   a scarce kind can land far away. Moves and swaps among spares of the
   same master, within 60 um of the centre of a gate's pins, follow while
   they shorten the summed distance from each gate to the pins that it
   joins. Flops keep their cells.
#. Inputs that the change uses are cut from the tie and connected. A net
   that only gains pins keeps its wire, and only its new connections are
   routed. A net that loses a pin is routed again whole. Every other net
   becomes a special net, its wires turned into special shapes, so that
   the router keeps them. The clock trunks keep M6 and M7
   (``flow/tech_rules.tcl`` and the router's hook).
#. Global and detailed routing of the touched nets only, on M2 to
   ``ECO_TOP_LAYER``, which is M4 unless set otherwise.
#. Their wiring is spliced into a copy of the start's DEF
   (``scripts/metal_eco.py``), which leaves every other line as it was.
#. From the spliced DEF, a database with dont_touch on every spare but
   those used, the netlist, parasitics, a routing check that must find as
   many markers as the start's, and the GDS (``flow/gds_merge.py``).
#. ``make base-masks`` on the new GDS, written to ``masks.txt``.

Every layer that the stage routes on becomes a new mask, so
``ECO_TOP_LAYER`` is raised only for a recorded timing reason. The router's
result depends on its thread count, so the stage runs on its own
``ECO_THREADS`` (4) whatever the rest of the build uses, and a build of any
width routes a change alike.

``report.txt`` lists the spares used with their distance from the pins
that they serve, and the nets rerouted with their wirelength. Each
existing net is marked ``kept`` when every shape of its start wire is
still there, and ``whole`` when the router rebuilt it, which it may do
even to a net that only gained pins.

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
       ``spare_gNN_lo`` of a group, named as an existing net, or ``@lo``,
       the low tie of the group that the gate lands in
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

A change list should neither cut nor load a net whose release wiring
reaches above ``ECO_TOP_LAYER``. The router may rebuild such a net whole
within the cap, which removes its upper wiring and makes new masks above
M4 (run 30). The logic can usually be joined one gate earlier or later,
on a net that stays low.

The change is signed off by a configuration of its own, such as
``signoff/hdr_recon_r13.toml`` for release 1.3. It includes the limits
and the settings file of the outline that it changes, so that it is
judged with that outline's die and bump feed points. The outline's
settings name its metal-change configurations (``eco_configs``):
``signoff/hdr_recon_eco15.toml`` for the base, and
``signoff/hdr_recon_c_eco.toml`` and ``signoff/hdr_recon_c1g_eco.toml``
for the slot at 891 MHz and 1 GHz. Its ``[frozen]`` table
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

4 Release 1.3
=============

Release 1.3 is the first release whose layout is not built from the RTL
in ``rtl/``. At its commit, ``3483c28``, ``rtl/``, ``tb/``, ``tests/`` and
the flow are those of release 1.2, so ``make gds`` there builds the release
1.2 layout, which the change starts from. The change is kept in
``eco/r13``, whose files are listed below. Release 1.4 folds the change
into ``rtl/`` and ``tb/``, so the targets of this section and the
configuration ``signoff/hdr_recon_r13.toml`` exist only at release 1.3's
commit, and ``eco/r13`` stays as its record.

.. list-table:: Files of the release 1.3 change
   :header-rows: 1

   * - File
     - Contents
   * - ``01-rtl.patch``
     - the register change on ``rtl/hdr_regs.sv``, written in the form
       that the spares make
   * - ``02-bench-registers.patch``
     - the register tests, added to existing runs of
       ``tb/hdr_recon_tb.sv``
   * - ``changes.eco``
     - the change list of metal revision 1
   * - ``design.json``
     - the design description for sign-off, naming the patched copies

``make r13-copy`` copies ``rtl/`` and ``tb/`` into ``build/r13`` and
applies the patches in name order. The targets of the release are listed
below.

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - Target
     - What it does
   * - ``make r13``
     - synthesis of the patched copy (``r13-synth``), then the metal-only
       stage with ``eco/r13/changes.eco`` on ``build/final`` into
       ``build/r13/metal_eco``, ending with the list of masks
   * - ``make r13-equiv``
     - the patched RTL against its synthesis, and that synthesis against
       the changed netlist register by register, with the used spare flop
       paired to its register and the unused spare flops left out
       (``tools/eco_equiv.mk``)
   * - ``make r13-equiv-fault``
     - the second proof with the used flop's D tied to its group's low
       tie; passes only when the checker answers not equivalent
   * - ``make r13-own-checks``
     - Vt mix, outline, clock checks, rule report, spares with the stage's
       plan, scan chain trace and shift, and the four-state checks of the
       patched RTL and the changed netlist, into ``build/r13/checks``
   * - ``make r13-paths``
     - the sign-off's slack at every endpoint that the changed nets reach,
       into ``build/r13/checks/changed_paths.txt``
   * - ``make r13-views``
     - the hand-off views of the changed layout in ``build/r13/views`` and
       their check, with the LEF's pins and header held to the release's
       (``scripts/same_lef.py``, obstructions free to change on M1 to M4)
       and the pin order equal
   * - ``make ci-r13``
     - part of ``make ci``: ``r13-copy`` and the lock, design and bench
       checks of ``signoff/hdr_recon_r13.toml``

``signoff/hdr_recon_r13.toml`` takes the locked limits of
``signoff/hdr_recon.limits.toml``, the patched copies, the patched
synthesis and the changed DEF and GDS. Its ``[frozen]`` table holds the
base layers, pins, outline and all 18 metal and via layers to
``build/final/hdr_recon.def``, except the 52 nets of the change, named in
groups with their reason. ``make signoff`` builds and signs off the
release 1.2 layout with ``signoff/hdr_recon.toml`` and its own checks,
then runs ``make r13``, the change's sign-off, ``r13-own-checks`` and
``r13-views``. A failed ``make r13`` stops it, and any other failure is
reported when every part has run. The whole 960 x 540 frame runs with the
release 1.2 checks only, because the change touches the register file
alone.

CI proves the placed netlist of the base against the frozen RTL, as
before, and runs the patched bench on the patched copy.

5 First use: metal revision 1
=============================

Metal revision 1 makes CTRL bit 3 ERR_IRQ_EN and adds REVISION at 0x058
(*hdr_recon interface*, section 4). The change list maps 28 gates: 4 for
ERR_IRQ_EN and its flop, 5 for the error term of ``irq``, 6 for the
REVISION decode and the SLVERR response, and 13 for the read data. Its
result is run 30.

5.1 Spares used
---------------

The stage used the 28 spares below, in five groups west of the register
file. The flop is ``spare_g39_dff1``, one of the two spare flops on the
register file's clock gate ``u_regs.u_reg_cg.u_icg``.

.. list-table:: Spares used by metal revision 1 (run 30)
   :header-rows: 1

   * - Group
     - Place (um)
     - Spares
     - Gates of the change
   * - g30
     - x 13 to 19, y 128
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``, ``inv1``,
       ``inv2``, ``aoi``, ``sel``, ``tiehi``
     - ``rev_low_a``, ``rev_low_b``, ``rev_read``, ``ctrl_read``,
       ``read_n``, ``rdata0``, ``rdata2``, ``rdata0_n``,
       ``rdata3_terms``, ``rev_one``
   * - g31
     - x 40 to 44, y 128
     - ``inv0``, ``inv1``, ``inv2``, ``nand0``, ``nor0``, ``aoi``,
       ``sel``
     - ``err_write``, ``irq_abort``, ``irq_gate``, ``irq_error``,
       ``irq_axi_cfg``, ``irq_merge``, ``err_next``
   * - g39
     - x 13 to 18, y 156
     - ``dff1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``,
       ``inv1``, ``aoi``
     - ``err_flop``, ``err_d``, ``rev_select``, ``rev_low``,
       ``rdata3_n``, ``rdata1``, ``rdata3``, ``rdata1_n``
   * - g40
     - x 42 to 43, y 156
     - ``nand0``, ``inv0``
     - ``map_miss_n``, ``map_miss``
   * - g21
     - x 13, y 100
     - ``aoi``
     - ``rdata2_n``

The farthest gate is ``rdata2_n``, 33.6 um from its pins, and the flop
lies 24.6 um from its pins. The moves after the greedy pass shortened the
summed distance from 410.6 to 404.9 um.

5.2 Spares left near the register file
--------------------------------------

The spares still free in the groups around the register file are listed
below. Every group keeps its low tie, which still drives its free inputs.

.. list-table:: Free spares near the register file after metal revision 1
   :header-rows: 1

   * - Group
     - Free spares
   * - g30
     - ``buf0``, ``buf1``, ``oai``, ``xor``, ``hb1``, ``hb2``, ``hb4``,
       ``dff0``, ``dff1``
   * - g31
     - ``nand1``, ``nor1``, ``oai``, ``xor``, ``buf0``, ``buf1``,
       ``hb1``, ``hb2``, ``hb4``, ``dff0``, ``dff1``, ``tiehi``
   * - g39
     - ``inv2``, ``buf0``, ``buf1``, ``oai``, ``xor``, ``sel``, ``hb1``,
       ``hb2``, ``hb4``, ``dff0``, ``tiehi``
   * - g40
     - every cell but ``nand0`` and ``inv0``
   * - g21
     - every cell but ``aoi``
   * - g46
     - every cell; ``dff1`` is now the only free flop on the register
       file's clock gate

The AOI21s of groups 21, 30, 31 and 39 and the NAND2s of groups 30 and 39
are gone, and ``spare_g46_dff1`` is the last free spare flop on the
register file's clock gate.

5.3 REVISION and its bump
-------------------------

Each bit of REVISION comes from one input of the gate that puts it into
the read data, tied high or low inside its own spare group. The
connections of metal revision 1 are given below.

.. list-table:: REVISION bits of metal revision 1
   :header-rows: 1

   * - Bit
     - Value
     - Pin
     - Net
   * - 0
     - 1
     - ``spare_g30_aoi/A2`` (``rdata0_n``)
     - ``r13_revision_one``, from ``spare_g30_tiehi``
   * - 1
     - 0
     - ``spare_g39_aoi/A2`` (``rdata1_n``)
     - ``spare_g39_lo``
   * - 2
     - 0
     - ``spare_g21_aoi/A2`` (``rdata2_n``)
     - ``spare_g21_lo``
   * - 3
     - 0
     - ``spare_g30_sel/A2`` (``rdata3_terms``)
     - ``spare_g30_lo``

A later metal revision moves the pin of each bit that changes between its
group's low tie and a TIEHI output of the same group. For metal revision
2, ``spare_g30_aoi/A2`` moves to ``spare_g30_lo`` and ``spare_g39_aoi/A2``
to a net driven by ``spare_g39_tiehi``, which is free. The bump takes
these steps:

#. Write a digest of the release 1.3 layout into a file of its own
   (``make base-digest DIGEST_DIR=build/r13/metal_eco
   BASE_DIGEST=FILE``) and commit it, since the next change starts from
   that layout. ``signoff/base_digest.json`` stays that of release 1.2,
   because ``make r13`` holds its own start to it.
#. Add the new value of ``METAL_REVISION`` to the next change's RTL patch,
   and the value read at 0x058 to its bench patch.
#. In the change list, ``connect`` the pins above to their new nets, with
   a TIEHI gate for each high bit whose group has no tie net yet.
#. Run the stage with ``ECO_START_DIR`` on the release 1.3 layout and
   ``BASE_DIGEST`` on the new digest, and list the new masks.

This procedure has not been run.

5.4 Masks
---------

The base layers are reused, and so are V4, M5, V5, M6, V6, M7, V7, M8, V8
and M9. The seven masks below are new (``make base-masks``, run 30), each
with the reason that it changed. Every change lies in the 10 um columns 0
to 4 and rows 9 to 17, x 0 to 50 um and y 90 to 180 um.

.. list-table:: Masks of metal revision 1
   :header-rows: 1

   * - Mask
     - Change
     - Reason
   * - M1
     - 26 more via placements
     - the VIA12 landings on the pins of the used spares and of the
       design cells that the change reconnects
   * - V1
     - 26 more placements
     - the same vias
   * - M2
     - 96 more shapes, 224 more via placements
     - wiring of the change, lowest routing layer of the stage
   * - V2
     - 198 more placements
     - vias of the change between M2 and M3
   * - M3
     - 236 more shapes, 9.39 um2 more
     - wiring of the change
   * - V3
     - 241 more placements
     - vias of the change between M3 and M4
   * - M4
     - 126 more shapes, 7.04 um2 more
     - wiring of the change, top of the M4 cap

No timing reason called for a layer above M4. The worst setup of the
changed paths is +632.2 ps at SS, at the D of ``irq``, and their hold at
FF is +25.7 ps (run 30).

5.5 Limits that it showed
-------------------------

- A group holds one AOI21. Read data bits 0 and 1 and the interrupt term
  took those of groups 30, 39 and 31, so bit 2 went to group 21, 33.6 um
  from its pins. A change that needs more of one kind than the nearest
  groups hold pays in wire.
- A net whose release wiring reaches M5 or above cannot be cut or loaded
  without changing those masks. The first change list took the D net of
  ``irq``, the SLVERR decode and an address decode, all routed up to M5
  and M6. The stage routed them again whole within the cap, and M5, M6,
  V4 and V5 changed. The list was rewritten to join the logic on nets
  that stay at or below M4.
- The abstract changes with the metal. Pins and pin order stay, but the
  new wires leave the release's obstructions by 1.85 um2 on M3 and 19.9
  um2 on M4, so the release 1.2 LEF does not describe metal revision 1
  and the SoC must take the new one.

6 Limits of a metal-only change
===============================

A change that needs any of the following cannot be made in metal and
needs new base layers:

- A new clock gate, or in the base outline a register on a gate that no
  free spare flop hangs on, since a spare flop can be clocked only by the
  leaf that it sits on.
- In the slot, more than two registers of ``clk_ctrl``, or one far from
  the group that holds the two spare flops of that clock.
- More flops or cells of one kind than the groups near the change hold.
  A group has two flops, two AOI21 (one before release 1.4), one XOR
  and one select. A gate mapped
  to a group far from its pins adds wire delay that the path may not
  afford.
- A flop with an asynchronous reset, or a register that needs Q. The
  spare flop has only QN, so the change inverts its D or its load.
- A path that the spares cannot time. Setup suffers from the wire to a
  distant spare and from the spares' low drive. Hold into a macro input
  needs 50 ps at every corner, and a group offers one each of HB1, HB2
  and HB4, the macro-edge cluster one more set.
- A change of a cell's size or threshold voltage, or a new buffer on a
  long net: those are base-layer changes.

A change that must cut or load a net routed above M4 can still be made in
metal, but it makes new masks on those layers too.

In the slot every spare flop is ungated, so a register behind a clock
gate cannot be taken as one. It is made from an ungated spare flop with
a select that feeds its output back while the gate's enable is low, and
an inverter in that loop, because the spare flop has only QN. The change
list names ``clock=clk`` for the flop. A change list written as in
release 1.3, with ``clock=u_regs.u_reg_cg.u_icg``, finds no free spare
in the slot.

7 REVISION trial
================

``make revision-trial`` tries a bump of REVISION from 1 to 2 on a final
layout (``ECO_START_DIR``, by default ``build/final``) in
``TRIAL_BUILD`` (``$(BUILD)/trial``). The trial is not released, and the
layout that it starts from must match the digest given as
``BASE_DIGEST``. It takes these steps:

#. ``scripts/revision_change.py`` writes the change list from the start's
   DEF. A bit that becomes 0 moves its loads to the low tie net of the
   group beside its tie, and a bit that becomes 1 moves them to a new
   net driven by a spare TIEHI. The names of loads and tie nets come from
   synthesis, so the list is written again for every start.
#. ``eco-synth`` with ``tests/eco_trial14/rtl.patch``, which sets
   ``VALUE`` of ``hdr_revision`` to 2.
#. ``metal-eco`` with the written list.
#. The sign-off's ``frozen`` and ``equiv`` checks with each
   metal-change configuration of the outline, ``hdr_recon_eco15.toml``
   for the base and ``hdr_recon_c_eco.toml`` and
   ``hdr_recon_c1g_eco.toml`` for the slot. The four nets of the stage's
   ``report.txt`` are given to the ``[frozen]`` table as ``-D net_1`` to
   ``net_4``, and the start and trial folders as ``-D start`` and ``-D
   trial``.
#. ``revision-trial-masks``, which fails when ``masks.txt`` names a new
   mask other than M1 to M4 and V1 to V3.

``tests/eco_trial15/changes.eco`` is the list written from a 1 GHz
layout routed with the hold of section 1.1, and ``own-spares`` on the changed layout lists the moved
bits as faults, as it must, since it holds the ties to revision 1.

On the slot's layout the trial runs the frozen and equivalence checks of
both slot configurations. Its result is run 52 on release 1.6 and run 56
on release 1.7, where the same change takes a tie-high of group 30 and
reroutes four nets.
