.. ======================================================================
.. integration.rst
.. Notes for integrating hdr_recon into the SoC
.. ======================================================================

##############################
hdr_recon integration notes
##############################

hdr_recon is the motion-compensated HDR reconstructor of the 8K camera
SoC. It works memory to memory through a 256-bit AXI4 read master and
write master on the NoC, and it is programmed over AXI4-Lite on a control
clock of half the core rate that it derives from its core clock. It comes
in two speed grades on one layout: 891 MHz, with a control clock of 445.5
MHz, and 1 GHz, with 500 MHz, one for each NoC tier of the SoC. It walks
each frame in passes of two tile rows and requests its reads in the order
of use (section 8). It is one flat ASAP7 block with 21 SRAM macros, and
the SoC carries one instance. Synthesis gives 71,365 cells (run 43). The
block is closed at 1 GHz at SS 0.63 V 100 C with 5% OCV, and for hold
also at FF.

Release 1.7 mends four faults of release 1.6's RTL in the handling of
the resets and in the order of vector writes, and is laid out once more
in the same slot with the same outline, pins, bumps and flow (section
1.8). Its RTL is that of ``6cc8066``. What the SoC sees changes only in
the resets (section 4 and *hdr_recon interface*, section 6) and in the
order of two vector writes at the change to a one-row last pass; the
register map, ports, port budgets, clocks and periods are those of
release 1.6. Every layer of its layout is new, so the SoC must take
every view of release 1.7.

Release 1.6 is release 1.5's function at both grades, laid out in the
slot of 236.25 x 189.00 um that the SoC's next tapeout gives the block
(*hdr_recon motion-compensated HDR block*, section 19). Its RTL is that
of ``95b9d85``, and its function, register map, ports, port budgets,
clocks and the periods of each grade are those of release 1.5. Its
outline, pin places, supply bumps and every layer are new, so the SoC
must take every view of release 1.6 (section 1.7). Its final layout
places 87,780 cells besides taps, fill and decoupling cells, and its whole
sign-off at both grades is run 51. The flow builds both outlines, and
the outline of release 1.5 still rebuilds release 1.5's layout byte for
byte (run 48), so a metal-only change of the first tapeout's masks can
still be made.

Release 1.5, the block of the SoC's first tapeout, is one new layout of
release 1.4's function in the outline of 249.75 x 199.80 um. The flow
builds it at 1 GHz from synthesis on, takes SLVT data cells back to LVT
where the timing allows, and holds the REVISION tie nets to M2 and M3
(*hdr_recon motion-compensated HDR block*, section 18). The RTL is that
of release 1.4, frozen at commit ``95b9d85``. Pins and outline are those
of release 1.4, but every layer of the layout is new, so the SoC must
take every view of release 1.5 (section 1.6). Both grades use the same
views, with an SDC for each grade and mode. The final layout places
92,420 cells besides taps, fill and decoupling cells (run 43, sign-off).
Run 42 is the first layout at 1 GHz and run 43 the release 1.5 layout
with the timing and power of both grades. Release 1.5 is commit
``aa0204e``, and its clean-clone sign-off is run 47.

Release 1.4 is a new base-layer revision of release 1.3's function that
lowers the block's workload power. Metal
revision 1 is part of its RTL. Each of the 29 macro clock pins runs behind
a clock gate of its own, which opens only in the cycles of an access
(section 3). The write data of the three previous-row vector macros stay
quiet between writes, and the fetch address walkers are clock gated. The
RTL is frozen at commit ``95b9d85``. Pins and outline are those of release
1.3, and every layer of its layout was new (section 1.5).

Run 34 split release 1.3's workload power by kind and counted the
clocked cycles of each macro, and run 35 measured each change against
it. Run 36 is the whole sign-off of the release 1.4 layout with the
project's own checks (SIGNOFF PASS, 28 checks, all six goals met). The
workload power at TT fell from 144.2 mW to 97.8 mW on the bench's
workload frame of 48 x 4 tiles, an estimate on the kit's macro views
(section 6). Run 37 is the metal-only trial on this layout, run 38 the
mutant draws and run 39 the DRC draws. Release 1.4 is commit
``288e7a5``, whose clean-clone ``make signoff`` and release run both gave
SIGNOFF PASS with every own check passing, on a final DEF byte for byte
that of run 36 (run 40).

Release 1.3 is metal revision 1, a change of the register file made only
in metal and via layers on the base layers of release 1.2 (section 1.4).
It adds ERR_IRQ_EN to CTRL and the REVISION register (section 2.1) on 28
spare cells, with 52 nets routed on M2 to M4, and its sign-off gave a
worst slack of +71.0 ps for setup at SS and +9.6 ps for hold at FF (run
30). Release 1.2 is the layout of run 24. It added the spare cells
(section 7.1), and a four-beat skid at the merge input and in the luma
quad-sum queue, which take a whole raw burst, so a tile's raw beats land
at one a cycle (section 8.5). Its clean-checkout release is run 26.
Release 1.1 is commit ``78392d9``, and its clean-checkout release gave
SIGNOFF PASS (run 21).

The figures below are those of release 1.5 unless release 1.6 or another
release is named, and a figure that depends on the grade is given for
both. The figures of release 1.6 come from its sign-off, run 51. Every
figure names the run that gave it. Figures that rest on the macros'
typical-only views are marked as estimates.

1 Hand-off views
================

``make views`` writes the hand-off views of the final layout into the
build folder of the outline, ``build/slot/views/`` for release 1.6 and
``build/base/views/`` with ``OUTLINE=base`` for release 1.5, and then
checks them against each other. Its own steps read only the final layout
in the same folder's ``final/``. Each view and the way it
was made are listed below.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``hdr_recon.gds``
     - layout with fill cells, merged with the kit's cell layouts
     - the GDS merge of the final DEF (``flow/gds_merge.py``)
   * - ``hdr_recon.lef``
     - abstract of the outline (236.25 x 189.00 um for release 1.6),
       signal pins on M4 (west) and M5 (north), supply pins on M8 and M9,
       obstructions, with M7 open over the reserved tracks (section 7)
     - ``write_abstract_lef`` in the SS session of ``flow/views.tcl``,
       then ``scripts/open_reserved_tracks.py``
   * - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner each, for both grades
     - ``write_timing_model`` in ``flow/views.tcl``, one session a corner
       with only that corner's Liberty loaded, from the 1 GHz grade's
       functional SDC without its port drivers (``views_SS.sdc`` and so
       on)
   * - ``hdr_recon.v``
     - final netlist with the 16 scan chains stitched
     - the end of the flow (``flow/finish.tcl``)
   * - ``hdr_recon.spef``
     - parasitics of the final layout
     - extraction at the end of the flow
   * - ``hdr_recon_func.sdc``, ``hdr_recon_shift.sdc``
     - constraints of the 891 MHz grade, functional and scan shift modes
     - ``write_sdc`` after ``constraints/hdr_recon.sdc`` or
       ``constraints/hdr_recon_shift.sdc`` was read on the final layout at
       SS (``flow/view_sdc.tcl``)
   * - ``hdr_recon_1g_func.sdc``, ``hdr_recon_1g_shift.sdc``
     - constraints of the 1 GHz grade, functional and scan shift modes
     - the same, after ``constraints/hdr_recon_1g.sdc`` or
       ``constraints/hdr_recon_shift.sdc``
   * - ``hdr_recon.pins``
     - pin order (section 1.1)
     - ``scripts/pin_order.py`` from the final DEF
   * - ``tech_rules.tcl``, ``rules_report.txt``
     - product rule script and its compliance report on the routed block
     - a copy of ``flow/tech_rules.tcl``, and
       ``scripts/check_tech_rules.py`` on the final DEF
   * - ``hdr_recon.def``
     - routed layout
     - the end of the flow
   * - ``views_check.txt``
     - agreement of the views (section 1.3)
     - ``scripts/port_timing.tcl`` and ``scripts/check_views.py``

The committed SDC places the port delays at the mean clock arrival of the
layout through the sign-off tool's helper. The written SDC views name the
reference register instead, so they read in any OpenROAD-based timer. In
run 8 they gave the same worst setup and hold slack at SS as the committed
files, and this comparison has not been repeated on a later layout. The
Liberty models were written with no port drivers, so the SoC's
constraints add its own drivers and loads. The models leave out the reset
exceptions (the maximum delay to the synchronizer clears), so the arcs of
``rst_n`` and ``ctrl_rst_n`` can be tighter than the block's own timing.

The models serve both grades. Their arcs are delays, which do not depend
on the period, and the SoC times them at its own clock. Every arc of the
models is related to ``clk``, because the control clock
is made inside the block. The register port changes and is sampled only
on the ``clk`` edges that are also fabric clock edges, so the SoC's
constraints must time the register port and ``irq`` as two-cycle paths
of ``clk``, with the hold check moved back by one cycle.

1.1 Pin order
-------------

``hdr_recon.pins`` is comma-separated text with comment lines that start
with ``#``. Each edge runs from its west or south end: the north and
south edges by rising x, the east and west edges by rising y. A supply
pin has one row for each strap end at the edge, on M9 at the north and
south edges and on M8 at the east and west edges. The columns are given
below.

.. list-table:: Pin order columns
   :header-rows: 1

   * - Column
     - Contents
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``
   * - ``order``
     - position along the edge, from 1
   * - ``pin``
     - port name, with bus bits as ``name[i]``
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``use``
     - ``signal``, ``power`` or ``ground``
   * - ``layer``
     - metal layer of the shape
   * - ``x_um``, ``y_um``
     - centre of the shape in um from the die's south-west corner

1.2 Model figures
-----------------

The clock figures of the models at the ``clk`` pin, with an ideal input
slew and a rising edge, are given below for the views of the release run
(run 47, views). The minimum period covers every path inside the block,
macro reads included, and must be below 1,000 ps at SS for the 1 GHz
grade, which the 968.7 ps of release 1.5 meets. The macros have a
typical view only, which serves every corner, so the minimum period is
an estimate at each corner.

.. list-table:: Model figures of release 1.5 (ps)
   :header-rows: 1

   * - Corner
     - Clock tree delay, early
     - Clock tree delay, late
     - Minimum period (estimate)
   * - SS
     - 205.5
     - 259.1
     - 968.7
   * - TT
     - 162.0
     - 203.4
     - 702.1
   * - FF
     - 138.7
     - 174.7
     - 561.8

The models of release 1.6 give clock tree delays of 218.6 to 265.1 ps and a
minimum period of 969.8 ps at SS (run 51, views).

The figures of release 1.4's models are given below (run 36, views).

.. list-table:: Model figures of release 1.4 (ps)
   :header-rows: 1

   * - Corner
     - Clock tree delay, early
     - Clock tree delay, late
     - Minimum period (estimate)
   * - SS
     - 220.1
     - 275.0
     - 1,058.0
   * - TT
     - 173.5
     - 217.5
     - 757.0
   * - FF
     - 147.8
     - 187.4
     - 599.1

1.3 View check
--------------

``make views`` ends with ``scripts/check_views.py``, which fails on any of
the following mismatches:

- A port differs in name, direction or bus width between the LEF, the
  three Liberty models, the netlist and the pin order, or a supply pin
  between the LEF, the models and the pin order.
- The LEF SIZE differs from the die of the final DEF.
- A pin of the pin order differs in layer or position from its LEF shape,
  or an edge is out of order.
- A pin is off the side that the plan gives it: ``m_axi_*`` north, and
  ``s_axil_*``, ``irq``, ``scan_*``, ``test_mode``, both resets and
  ``ctrl_phase`` west, with ``clk`` on the west edge within 12 um of the
  south-west corner.
- The LEF's M7 obstruction overlaps a reserved track over the 0.032 um
  width of an M7 wire, or leaves any other part of the outline open on
  M7. The reserved tracks are taken from the final DEF as rule 3 takes
  them (section 7).
- The compliance report finds a block shape on a reserved track, or
  counts a different number of reserved tracks from the DEF.
- A port arc of the SS model is more than 5 ps from the block's own
  timing of the same path, which ``scripts/port_timing.tcl`` reports from
  the final layout and SPEF under the SDC that the model was written
  from. The ports are NoC read data, ``m_axi_arready``, ``m_axi_arvalid``,
  ``m_axi_araddr`` and write data, and the register port's write data,
  ``s_axil_awvalid``, read data and ``s_axil_rvalid``.
- A clock-to-output arc of any output bit does not read faster at FF
  than at TT, and at TT than at SS, at 20 ps of clock slew and 2.88 fF.
  A model written with several corners loaded carries the slow corner's
  clock-to-output in its fast view, which hides hold misses at the SoC;
  each model is written in a session of its own, and this item holds it
  so. On run 36's views the 842 arcs were ordered, FF reading 0.572 to
  0.628 of SS (on run 33's, 0.579 to 0.631 for release 1.2 and 0.569 to
  0.618 for release 1.3). The item failed on all 842 arcs with the SS
  model copied in as the FF model.

A setup arc of the model equals the data path from the port less the
capture clock's delay from ``clk`` plus the register's setup time, with
the SDC's derates and without uncertainty, which the SoC adds. A
clock-to-output arc is written without derates, because the SoC applies
its own, so the check scales it by the 5% late derate first. In run 36
(views) the check passed with 0 mismatches, the setup arcs agreeing to
within 0.01 ps and the clock-to-output arcs to 0.82 ps. On the release
1.5 views the port arcs are compared under the 1 GHz grade's SDC, from
which the models are written. In run 47 the check passed with 0
mismatches over the ports (65 ports, 865 bits), outline, pins, reserved
tracks and 20 port arcs, the setup arcs agreeing to within 0.01 ps and
the clock-to-output arcs to 0.73 ps, with all 842 clock-to-output arcs
ordered by corner. No port path
starts or ends at a macro, so no port arc rests on a typical-only macro
view.

1.4 Views of release 1.3
------------------------

Release 1.3 keeps every base layer of release 1.2 and the metal and via
masks V4 to M9. It makes seven masks new, M1, V1, M2, V2, M3, V3 and M4,
all within x 0 to 50 um and y 90 to 180 um, west of the register file
(run 30). At the release 1.3 commit ``3483c28``, ``make r13-views``
writes its views from the changed layout into ``build/r13/views``, with
the same files as section 1, and runs the same view check on them. In run
30 the check passed with 0 mismatches over the ports, outline, pins,
reserved tracks and 20 port arcs.

The SoC must replace every view of release 1.2 with those of release 1.3,
as listed below.

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1

   * - View
     - Against release 1.2
   * - ``hdr_recon.gds``
     - base layers and V4 to M9 equal, M1 to M4 and V1 to V3 changed
   * - ``hdr_recon.lef``
     - size, pins and pin shapes equal; obstructions changed on M3 and M4
   * - ``hdr_recon.pins``
     - equal
   * - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written again from the changed layout, with the same ports and the
       ``irq`` arc
   * - ``hdr_recon.v``
     - 28 spare cells connected; the used spare flop keeps its instance
       name ``spare_g39_dff1`` and its place in scan chain order
   * - ``hdr_recon.spef``
     - written again from the changed layout
   * - ``hdr_recon_func.sdc``, ``hdr_recon_shift.sdc``
     - written again from the changed layout

The new LEF must be used. Its pins are unchanged, but the new wires of the
change leave the obstructions of release 1.2 by 1.85 um2 on M3 and
19.9 um2 on M4, so a SoC route that is legal against the release 1.2
abstract can short to them (run 30).

1.5 Views of release 1.4
------------------------

Release 1.4 is synthesized, placed and routed anew from its own RTL, so
every layer of its GDS is new, the base layers included. Its pins are
placed from the pin order of release 1.3 (``flow/pins.csv``), and its
outline is the frozen one. ``make views`` writes its views into
``build/views`` as section 1 describes. In run 36 the view check passed
with 0 mismatches over the ports, outline, pins, reserved tracks and 20
port arcs, with all 842 clock-to-output arcs ordered by corner.

The SoC must replace every view of release 1.3 with those of release 1.4,
as listed below (run 36, views, compared with the views of release 1.3).

.. list-table:: Views of release 1.4 against release 1.3
   :header-rows: 1

   * - View
     - Against release 1.3
   * - ``hdr_recon.gds``
     - base layers and every metal and via layer new
   * - ``hdr_recon.lef``
     - size, site, pins and pin shapes equal, obstructions changed on M2
       to M6 and on the threshold-voltage layers, and equal on M1, M7, M8
       and M9
   * - ``hdr_recon.pins``
     - equal, row for row
   * - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written from the new layout, with the same ports and the clock
       figures of section 1.2, and a ``clk`` pin of 14.51 fF at SS
       against 13.69 fF
   * - ``hdr_recon.v``
     - synthesized from the release 1.4 RTL, with new instance names and
       a new scan chain order (section 5)
   * - ``hdr_recon.spef``
     - written from the new layout
   * - ``hdr_recon_func.sdc``, ``hdr_recon_shift.sdc``
     - written from the new layout

The new LEF must be used. Its size and pins are those of release 1.3,
but its M2 to M6 obstructions follow the new placement and routing, so a
SoC route that is legal against the release 1.3 abstract can short to the
block. The M7 obstruction, with a channel over each of the 781 reserved
tracks, is unchanged (section 7).

1.6 Views of release 1.5
------------------------

Release 1.5 is synthesized, placed and routed anew at 1 GHz from the RTL
of release 1.4, so every layer of its GDS is new again. Its pins are
placed from the same pin order (``flow/pins.csv``), and its outline is
the frozen one. One GDS, LEF, netlist, SPEF and one Liberty model a
corner serve both grades, and the SDC is given for each grade and mode.
The SoC must replace every view of release 1.4 with those of release
1.5, as listed below (run 47, views, compared with the views of release
1.4).

.. list-table:: Views of release 1.5 against release 1.4
   :header-rows: 1

   * - View
     - Against release 1.4
   * - ``hdr_recon.gds``
     - base layers and every metal and via layer new
   * - ``hdr_recon.lef``
     - size, site, 867 pins and pin shapes equal, obstructions changed on
       M2 to M6 and on the threshold-voltage layers, and equal on M1, M7,
       M8 and M9
   * - ``hdr_recon.pins``
     - equal, byte for byte
   * - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written from the new layout under the 1 GHz grade's SDC, for both
       grades
   * - ``hdr_recon.v``
     - synthesized at 1 GHz, with new instance names and a new scan chain
       order (section 5)
   * - ``hdr_recon.spef``
     - written from the new layout
   * - ``hdr_recon_func.sdc``, ``hdr_recon_shift.sdc``
     - the 891 MHz grade, written from the new layout
   * - ``hdr_recon_1g_func.sdc``, ``hdr_recon_1g_shift.sdc``
     - new, the 1 GHz grade

The new LEF must be used. Its size and pins are those of release 1.4,
but its M2 to M6 obstructions follow the new placement and routing, so a
SoC route that is legal against the release 1.4 abstract can short to
the block. The M7 obstruction, with its channels over the reserved
tracks, is unchanged.

The SoC takes the SDC of the grade that it builds. The two shift SDC
files hold the same constraints, since scan shift runs at 10 ns in both
grades.

1.7 Views of release 1.6
------------------------

Release 1.6 is placed and routed anew in the slot from the RTL of
release 1.5, so every layer of its GDS is new, and its outline, pin
places and supply bumps change. The figures that change for the SoC are
given below, at both grades.

.. list-table:: Release 1.6 against release 1.5
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - Die
     - 249.75 x 199.80 um
     - 236.25 x 189.00 um
   * - Core, 2.16 um inside the die
     - 245.43 x 195.48 um
     - 231.93 x 184.68 um
   * - Signal pins
     - 865 on the north and west edges
     - the same pins, edges and order, placed anew (section 7)
   * - Supply bumps
     - 20 VDD, 20 VSS
     - 15 VDD, 16 VSS, at new places (section 6)
   * - Reserved M7 tracks
     - 781
     - 739
   * - Workload power at TT, 891 MHz and 1 GHz (estimate)
     - 97.84 mW, 103.08 mW
     - 98.09 mW, 103.37 mW
   * - Static IR drop at 1 GHz, VDD and VSS
     - 1.34%, 1.53%
     - 1.31%, 1.94%

Nothing else that the SoC sees changes. The function, the register map
with REVISION reading 1, the ports with their names, directions and
widths, the port budgets of section 2, both clocks with the periods of
each grade, the resets and the scan mode with its 16 chains are those of
release 1.5. The SoC's identification tells release 1.5 and release 1.6
apart.

The SoC must replace every view of release 1.5 with those of release
1.6, as listed below (run 51, views).

.. list-table:: Views of release 1.6 against release 1.5
   :header-rows: 1

   * - View
     - Against release 1.5
   * - ``hdr_recon.gds``
     - base layers and every metal and via layer new, in the slot's
       outline
   * - ``hdr_recon.lef``
     - size 236.25 x 189.00 um; 867 pins with the same names, layers,
       edges and order at new places; obstructions new, with the M7
       channels over the slot's 739 reserved tracks
   * - ``hdr_recon.pins``
     - the same rows in the same order, with new places
   * - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written from the new layout under the 1 GHz grade's SDC, for both
       grades, with the same ports
   * - ``hdr_recon.v``
     - the same synthesis, with new buffers from the layout, new spare
       flops and a new scan chain order (section 5)
   * - ``hdr_recon.spef``
     - written from the new layout
   * - ``hdr_recon_func.sdc``, ``hdr_recon_shift.sdc``
     - the 891 MHz grade, written from the new layout
   * - ``hdr_recon_1g_func.sdc``, ``hdr_recon_1g_shift.sdc``
     - the 1 GHz grade, written from the new layout

One set of views serves both grades except the SDC, as in release 1.5.
The views of each grade and mode are given below.

.. list-table:: Views by grade and mode
   :header-rows: 1

   * - View
     - 891 MHz grade
     - 1 GHz grade
   * - Layout, abstract, netlist, parasitics
     - ``hdr_recon.gds``, ``.lef``, ``.v``, ``.spef``
     - the same files
   * - Timing models, SS, TT and FF
     - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the same files
   * - Functional mode constraints
     - ``hdr_recon_func.sdc``
     - ``hdr_recon_1g_func.sdc``
   * - Scan shift constraints
     - ``hdr_recon_shift.sdc``
     - ``hdr_recon_1g_shift.sdc``, the same constraints

The view check of section 1.3 holds the slot's views to its final DEF,
its die and its 739 reserved tracks, and the own check ``own-pin-order``
holds each edge's order to release 1.5's (run 51).

1.8 Views of release 1.7
------------------------

Release 1.7 is placed and routed anew from its own RTL in the slot, with
release 1.6's outline, pin file, supply bumps, floorplan and flow, so
every layer of its GDS is new while the die, the pin places and the bump
places stay. The figures that change for the SoC are given below (runs 51
and 56).

.. list-table:: Release 1.7 against release 1.6
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.7
   * - Placed cells, taps aside, and their area
     - 87,780, 14,657.8 um2
     - 85,471, 14,468.7 um2
   * - Setup at SS, 891 MHz and 1 GHz
     - +149.9 ps, +27.9 ps
     - +147.7 ps, +25.7 ps
   * - Hold at FF
     - +9.1 ps
     - +3.2 ps
   * - ``clk`` insertion delay and skew at SS
     - 298.6 ps, 38.8 ps
     - 284.3 ps, 49.0 ps
   * - Workload power at TT, 891 MHz and 1 GHz (estimate)
     - 98.09 mW, 103.37 mW
     - 97.81 mW, 103.05 mW
   * - Static IR drop at 1 GHz, VDD and VSS
     - 1.31%, 1.94%
     - 1.44%, 1.94%

The resets behave as section 4 gives, and a vector beat is written at the
walk position of the last of its 8 tiles (section 8.1). The register
map, the ports with their names, directions and widths, the port budgets,
both clocks with the periods of each grade and the scan mode with its 16
chains are those of release 1.6. The SoC must replace every view of
release 1.6 with those of release 1.7, written by ``make views`` from the
final layout of run 56: the GDS, the LEF (the same size, and pins at the
places of the same pin file), the pin order, the Liberty models of each corner, the
netlist, the SPEF and the SDC of each grade and mode. The view check of
section 1.3 and ``own-pin-order`` pass on them (run 56).

2 Ports and boundary budgets
============================

The ports are grouped by interface below, with the budgets that the block
was closed against in the functional mode of each grade (``clk`` at
1,122 ps or 1,000 ps) and in scan shift and capture (``clk`` at 10 ns).
The budgets are absolute, the same at both grades, so the block's share
of a cycle shrinks at 1 GHz. A budget is the delay outside
the block, counted from the clock edge as it reaches the block's
registers, which is the mean arrival of section 3. Every minimum delay is
0 ps. The driver and load are those that the block's constraints assume
at the port. The functional budgets of the NoC port, ``ctrl_phase``, the
register port and ``irq`` are the specification's. The scan budgets, and
the shift-mode budgets of the functional ports, are the block's own. The
signals and their behaviour are specified in *hdr_recon interface*,
sections 2 and 3.

.. list-table:: Ports and budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Functional mode
     - Scan shift and capture
     - Driver, load
   * - NoC read and write master
     - ``m_axi_*``
     - ``clk``
     - 500 ps in, 500 ps out
     - 500 ps in, 500 ps out
     - ``BUFx4``, 5 fF
   * - Control clock phase
     - ``ctrl_phase``
     - ``clk``
     - 500 ps in
     - 500 ps in
     - ``BUFx4``
   * - Register port
     - ``s_axil_*``
     - ``clk_ctrl``
     - 1,100 ps in, 1,100 ps out, of 2,244 ps (891 MHz) or 2,000 ps
       (1 GHz)
     - 1,100 ps in, 1,100 ps out, of 10 ns
     - ``BUFx2``, 10 fF
   * - Interrupt
     - ``irq``
     - ``clk_ctrl``
     - 1,100 ps out
     - 1,100 ps out
     - 10 fF
   * - Scan data
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 500 ps in, 500 ps out
     - 2,000 ps in, 2,000 ps out
     - ``BUFx2``, 10 fF
   * - Scan enable
     - ``scan_en``
     - ``clk``
     - 500 ps in, held low
     - 2,000 ps in
     - ``BUFx2``
   * - Test mode
     - ``test_mode``
     - none
     - static, held low
     - 2,000 ps in, held high
     - ``BUFx2``
   * - Resets
     - ``rst_n``, ``ctrl_rst_n``
     - none
     - asynchronous (section 4)
     - 2,000 ps in
     - ``BUFx2``
   * - Core clock
     - ``clk``
     -
     -
     -
     - ``BUFx8``

The timing models relate every arc to ``clk``, so the SoC times the
register port and ``irq`` as two-cycle paths of ``clk`` (section 1). In
the 1 GHz tier the register port runs at 500 MHz, so the SoC's peripheral
fabric meets it at that rate. The worst slack of the whole block in each
mode and corner is given below (run 43, sign-off of both grades). Hold
and the scan shift mode do not depend on the functional period, so they
are the same at both grades. The scan shift mode also times the capture
cycle (section 5).

.. list-table:: Worst slack of the block (ps)
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, functional mode, 891 MHz
     - +155.1
     - +285.4
     - +350.7
   * - Setup, functional mode, 1 GHz
     - +33.1
     - +163.4
     - +228.7
   * - Setup, scan shift and capture
     - +6,540
     - +6,632
     - +6,683
   * - Hold, both modes and grades
     - +23.7
     - +13.3
     - +7.8

Release 1.6 keeps +149.9 ps of setup at SS at 891 MHz and +27.9 ps at
1 GHz, and +9.1 ps of hold at FF (run 51, sign-off).

The worst paths through the ports at SS of release 1.5 are given below
for each grade (run 43, sign-off). No port path limits the block at
either grade.

.. list-table:: Worst port paths at SS (ps)
   :header-rows: 1

   * - Path
     - 891 MHz
     - 1 GHz
   * - NoC input to a register (``m_axi_wready``)
     - +162.3
     - +40.3
   * - NoC output (``m_axi_rready``, driven low by the core reset)
     - +239.0
     - +117.0
   * - NoC output from a port register (``m_axi_wdata``)
     - +298.9
     - +176.9
   * - ``ctrl_phase`` to the control clock gate
     - +321.3
     - +199.3
   * - Register port input to a register
     - +781.3
     - +537.3
   * - Register port output (``s_axil_wready``)
     - +899.9
     - +655.9

2.1 Register map revision 1
---------------------------

Release 1.3 changed the register file in metal and via layers only, on
the masks of release 1.2, and its register map is revision 1 (metal
revision 1). Releases 1.4 to 1.6 keep that map and that function
exactly on new base layers. The register port's budgets and every other register stay as
in release 1.2. The map is specified in *hdr_recon interface*, section 4, and the
registers that software sees differently are listed below.

.. list-table:: Register changes of metal revision 1
   :header-rows: 1

   * - Offset
     - Register
     - Release 1.2 (metal revision 0)
     - Metal revision 1
   * - 0x004
     - CTRL
     - bits [2:0] START, CUR_LONG, IRQ_EN, bit 3 reads 0
     - bit 3 is ERR_IRQ_EN, read-write, reset 0
   * - 0x058
     - REVISION
     - outside the map, SLVERR with read data 0
     - read-only, reads 0x00000001 (register map revision in bits
       [3:0]) with OKAY, and a write is ignored and answered OKAY

With ERR_IRQ_EN set, ``irq`` rises for AXI_ERR, CFG_ERR and ABORT whatever
IRQ_EN holds, and ERR_IRQ_EN alone gives no interrupt for DONE, so software
that polls STATUS.DONE for frames can still take an interrupt on every
error. IRQ_EN keeps its meaning, and with both enables set ``irq`` rises
for every flag. ``irq`` is a level and stays
high until software clears each flag that holds it by writing 1 to it.

Software tells the register maps apart by a read of 0x058, which release
1.2 answers with SLVERR and releases 1.3 to 1.7 with OKAY and 1. REVISION
names the map, so it reads 1 on all of them, and the SoC's own
identification tells the silicon revisions and the speed grades apart. A later change
of the map counts REVISION up. Its bits come from four tie cells that
stand beside spare groups (section 7.1), so a metal change moves one
connection a bit. A driver written for release 1.2 runs
unchanged, unless it writes CTRL with bit 3 set, which release 1.2
ignored and which now enables the error interrupt.

3 Clocks
========

``clk`` is the core clock, 891 MHz in the 891 MHz grade and 1 GHz in the
1 GHz grade. It enters on the west edge next to the SoC's clock
generator, 2.604 um above the south-west corner in release 1.6 and
2.748 um in release 1.5, and the block's tree is built from that pin. Both clocks were closed with 34 ps of setup and 8 ps of
hold uncertainty at both grades.

The control clock ``clk_ctrl``, 445.5 MHz or 500 MHz, is ``clk`` through a clock
gate in the south-west corner, whose enable is ``ctrl_phase`` or
``test_mode``. ``ctrl_phase`` must be high in exactly the ``clk`` cycle
before each rising edge of the fabric clock, so that ``clk_ctrl`` rises
with the fabric clock. It reaches the gate without a register and is timed
as an input of ``clk`` with 500 ps outside the block. It must come from
the same generator as ``clk`` and keep its phase through every reset and
after scan, because the control clock follows it directly. With
``test_mode`` high the gate passes every ``clk`` pulse.

Each of the 29 macro clock pins, one on each of the 13 SRAMs and a write
and a read clock on each of the 8 window register files, is behind a
clock gate of its own in the macro's wrapper. It is an ``hdr_cg`` gate
like those of the units, with ``scan_en`` as its test enable, and it is
open in reset. The gate opens in the cycles of an access: an SRAM's by
its chip enable, a window file's write clock by its write enable and its
read clock by its read enable. The tree builder sees the macro clock pins
at the leaf level behind their gates, like gated registers, so they are
balanced with the registers. At SS they see the clock 238 to 263 ps after
the pin with the late derate (run 43, final stage report). The window
files' read clocks carry no offset of their own: taken as the mean of
early and late arrival, they arrive 9.1 to 29.8 ps before the mean of the
registers, inside the registers' own spread. Nothing changes
for the SoC at the ``clk`` pin, and in scan shift ``scan_en`` opens every
gate.

The latency from the ``clk`` pin to the registers and macro clock pins of
each clock is given below for each corner. The mean arrival at the
registers is the reference of every budget in section 2, so the adjacent
NoC router port and the fabric port are balanced with the block when their
own port registers see the clock that much later than the block's ``clk``
pin. The mean is taken midway between the early and late arrival with 5%
OCV. The latest sink carries the 5% late derate, and the skew is the
spread of the late arrivals over all registers and macro clock pins of the
clock. The earliest sink of ``clk`` at every corner is the read clock of
window file 1 (``u_me.u_window.g_macro[1].u_rf.u_macro/rclk``), 238.7 ps
after the pin at SS with the late derate (run 47, own check).
The arrivals and skews are the same in scan shift. More registers lie on
port paths there, because the resets are timed as inputs of the shift
clock, and those of ``clk`` lie within 15.4 ps of the mean at SS (run 43,
sign-off).

.. list-table:: Clock latency of release 1.5 from the clk pin (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk``, mean arrival at the registers
     - 253.1
     - 196.7
     - 167.1
     - run 43, sign-off
   * - ``clk``, port registers from the mean, at most
     - 11.5
     - 11.8
     - 12.4
     - run 43, sign-off
   * - ``clk``, latest sink (21,431 with the 29 macro clock pins)
     - 286.8
     - 223.4
     - 192.1
     - run 47, own check
   * - ``clk``, skew
     - 48.1
     - 38.3
     - 35.1
     - run 47, own check
   * - ``clk_ctrl``, mean arrival at the registers
     - 250.0
     - 192.8
     - 162.5
     - run 43, sign-off
   * - ``clk_ctrl``, port registers from the mean, at most
     - 3.9
     - 2.8
     - 1.9
     - run 43, sign-off
   * - ``clk_ctrl``, latest register (459)
     - 272.1
     - 209.3
     - 176.0
     - run 47, own check
   * - ``clk_ctrl``, skew
     - 6.5
     - 5.1
     - 4.3
     - run 47, own check

The same figures of release 1.6 are given below (run 51, sign-off and
own check, the own check on the layout's own extraction; on the
sign-off's parasitics the release run gives 298.6 ps and 38.8 ps of skew
for ``clk`` at SS, run 54). Its ungated tree also reaches every spare group, since each
spare flop hangs on an ungated net (section 7.1), which added about
16 ps of core insertion delay on the flow's extraction (run 50).

.. list-table:: Clock latency of release 1.6 from the clk pin (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean arrival at the registers
     - 267.6
     - 210.8
     - 181.2
   * - ``clk``, latest sink
     - 292.4
     - 232.3
     - 201.1
   * - ``clk``, skew
     - 40.0
     - 34.0
     - 31.1
   * - ``clk_ctrl``, mean arrival at the registers
     - 270.4
     - 214.2
     - 185.0

The insertion delay limits are 350 ps for ``clk`` and 420 ps for
``clk_ctrl``, with skew within 80 ps, at both grades. Both clocks meet
them at every corner and in both modes. The latest ``clk`` sink at SS
(``u_me.u_vectors.g_macro[3].word_q[0]``) leaves 63.2 ps, against
44.7 ps in release 1.4 and 71.7 ps in releases 1.2 and 1.3 (runs 47, 36
and 24), all on the sign-off command's parasitics. On the release 1.5
layout the flow's own extraction puts the registers of
``clk`` at 222.5 to 266.8 ps at the slow corner, taken as the mean of
early and late arrival (run 43). The sign-off command's own skew figure
is 27.8 ps, and the slew at every clock pin is at most 39.1 ps at TT
against 60 ps (run 43, sign-off). The tree's buffers and clock gates are
SLVT, because with LVT cells the latest ``clk`` register of run 19 came
350.2 ps after the pin at SS (section 9). SLVT cells make up 2.4% of the
placed logic cells (2,174) against the limit of 35% (run 43, Vt check).
The timing models carry the tree as their clock delay at the ``clk`` pin
(section 1.2).

4 Resets
========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, so the SoC needs no synchronizer of its
own. ``clk`` and ``ctrl_phase`` must run while either reset is low. While
a domain is in reset its port drives every VALID and READY low from the
asserting edge and accepts no transfer. An access in the first cycle after
a reset ends is accepted normally, and the register port raises READY at
the third ``clk_ctrl`` edge after ``ctrl_rst_n`` rises. ``rst_n`` alone
does not reset the register port. The core also takes ``ctrl_rst_n``
through a two-flop synchronizer on ``clk``. What each reset does alone is
summarized below, and the outcomes are specified in *hdr_recon
interface*, section 6.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone
     - Adjacent port
   * - ``rst_n``
     - 4 ``clk`` cycles (4.49 ns at 891 MHz, 4 ns at 1 GHz)
     - The core and its AXI4 master return to idle at once and every
       buffer is emptied. The registers keep their values, TILES and
       CYCLES included, STATUS.CORE_RST reads 1, and a running frame sets
       ABORT and not DONE.
     - The SoC resets the NoC router port with it.
   * - ``ctrl_rst_n``
     - 4 ``clk_ctrl`` cycles (8 ``clk`` cycles, 8.98 ns at 891 MHz, 8 ns
       at 1 GHz)
     - The registers, the interrupt and the register port return to reset,
       and TILES and CYCLES are not cleared. A running frame can still
       grant at most three AR and three AW requests, which go out and
       complete, W beats included. It then completes every request
       outstanding, discards its prefetched tiles and idles, and sets
       neither DONE nor ABORT.
     - The SoC resets the fabric port with it.

Each reset must reach its adjacent port at the same time, because no
transaction survives a reset on either side. Both resets together return
every flop to its reset value, so TILES and CYCLES read 0. Inside the
block a reset reaches both stages of its synchronizer within one core
period of the pin, with a recovery slack at SS of +995 ps at 891 MHz and
of +873 ps at 1 GHz (run 43, sign-off). In scan shift the resets are timed
as inputs of the shift clock (section 2). There the worst recovery slack is +7.80 ns at SS, and
the worst removal slack is +19.5 ps at FF, from ``rst_n`` to the second
stage of its synchronizer (run 43, sign-off). The layout's hold repair is also run under the shift
constraints, because the functional constraints give this removal path no
check.

5 Test
======

The block has full scan in 16 chains, stitched after placement. Release
1.5 stitches them by location. Release 1.6 cuts each band of a chain into
windows of 10 um along its run and orders the flops inside a window by
clock net, which leaves far fewer hold buffers on scan inputs (run 49). Every flop is on a chain except the four stages of the two
reset synchronizers. To shift, the SoC asserts both resets, raises
``test_mode`` and holds ``scan_en`` high, and the chains shift from
``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. In test mode the
control clock follows every ``clk`` pulse and the reset pins drive both
domains directly, past the synchronizers. ``scan_en`` is also the test
enable of every clock gate, so every gate is open during shift. Both
resets stay asserted until ``test_mode`` has fallen, and the adjacent NoC
and fabric ports are reset with them, because shifting leaves every
register with pattern data. In functional mode ``test_mode`` and
``scan_en`` are held low and ``scan_out`` carries no meaning.

To capture, the SoC lowers ``scan_en`` with ``test_mode`` still high for
one or more ``clk`` pulses of the shift clock. Every flop then takes its
functional input, the unit and macro clock gates follow their enables, and
the control clock still follows every ``clk`` pulse. The block's shift
constraints leave ``scan_en`` free, so one mode times shift and capture at
10 ns, with ``scan_en`` budgeted as the other test inputs (section 2). The
SoC's scan constraints must likewise time ``scan_en`` to the block's
``scan_en`` pin, not hold it.

The chains of the final netlists are given below (run 47 and run 51,
own check). The
netlist is the only record of the chain order. Each chain runs from
``scan_in[i]`` through the SI pins of its flops to ``scan_out[i]``, and no
separate order file is delivered. The chains lie in horizontal bands
stacked from the south edge to the north edge, and each starts and ends
near the west edge.

.. list-table:: Scan chains
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Chains
     - 16
     - 16
   * - Scan flops in a chain
     - 1,337 in chain 0, 1,336 in the others
     - 1,335 to 1,336
   * - Scan flops in all
     - 21,377, of them 114 spare flops, 0 to 18 on a chain
     - 21,373, of them 110 spare flops, 0 to 18 on a chain
   * - Chains inverted at ``scan_out``
     - chain 0
     - 3 chains
   * - Chains ending on a synchronizer
     - none
     - none

A chain may reach its ``scan_out`` inverted, so the test patterns must
take the polarity of each chain from the netlist as well as the order of
its flops. The own check reads both from the netlist. Release 1.4 had
the same counts, with chain 0 inverted (run 36). Releases 1.2 and 1.3
had 21,376 flops, 1,336 in every chain, none inverted (run 24).

Shift and capture met timing at 10 ns with +6.54 ns of setup slack at SS
and +7.8 ps of hold slack at FF, the same at both grades (run 43,
sign-off). The worst setup to a register's D pin in this mode is +6.95 ns
at SS, from ``ctrl_rst_n``. The capture paths of the D pins and of
``scan_en`` were not read apart from the other paths of run 43. Run 20
gave them +6.86 ns and +7.55 ns of setup at SS, and +9.9 and +15.5 ps of
hold at FF. A shift simulation of the final netlist passed 256 bits
through each of the 16 chains (run 47, own check). In release 1.6 shift
and capture keep +6.49 ns of setup at SS and +9.1 ps of hold at FF at
both grades, and the same shift simulation passes on its final netlist
(run 51).

6 Power
=======

The block's workload power at TT is given below for each grade, with its
standard-cell part apart (run 43 and run 51, sign-off). Both come from the sign-off
command's power check on the testbench's workload run, a frame of 48 x 4
tiles with coherent motion and a 200-cycle read round trip, run at the
grade's clock. Its activity is taken from the final netlist and counted
from frame start to frame end, 4,454 cycles: 189.6 to 5,187 ns at 891 MHz
and 169 to 4,623 ns at 1 GHz. That run has no cell delays, so glitch
power is not counted. The totals are estimates on the kit's macro views.

.. list-table:: Workload power at TT of each grade (runs 43 and 51, sign-off)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.5, 891 MHz
     - Release 1.5, 1 GHz
     - Release 1.6, 891 MHz
     - Release 1.6, 1 GHz
   * - Workload power, estimate
     - 110 mW
     - 97.84 mW
     - 103.08 mW
     - 98.09 mW
     - 103.37 mW
   * - Standard-cell part
     - 19.5 mW; 21.9 mW
     - 18.20 mW
     - 20.40 mW
     - 18.45 mW
     - 20.68 mW

The standard-cell target of the 1 GHz grade is release 1.3's 19.5 mW
scaled to 1 GHz. The 891 MHz target binds first, because leakage does not
scale with the clock, and the layout of release 1.5 meets it 0.06 mW
above release 1.4's 18.14 mW. The camera head's thermal budget does not grow with the
tier.

The workload power of release 1.3 (run 34, from the sign-off of run 33),
of release 1.4 (run 36) and of release 1.5 at each grade (run 43) is
split by kind below, all on that frame of 48 x 4 tiles. The split is made by ``make power-table`` from the sign-off
command's power of each instance, and it adds up to the sign-off total.

.. list-table:: Workload power at TT by kind, 48 x 4 tiles (mW)
   :header-rows: 1

   * - Kind
     - Release 1.3, run 34
     - Release 1.4, run 36
     - Release 1.5 at 891 MHz, run 43
     - Release 1.5 at 1 GHz, run 43
   * - Macro clock pins (29), estimate
     - 69.53
     - 24.55
     - 24.55
     - 27.54
   * - Macro other pins, estimate
     - 0.44
     - 0.39
     - 0.38
     - 0.43
   * - Fixed macro figures, estimate
     - 52.00
     - 52.00
     - 52.00
     - 52.00
   * - Clock tree
     - 4.89
     - 4.21
     - 4.22
     - 4.73
   * - Registers on gated clocks
     - 7.00
     - 6.95
     - 6.97
     - 7.82
   * - Registers on the free-running clock
     - 2.74
     - 2.19
     - 2.20
     - 2.47
   * - Combinational cells
     - 4.70
     - 4.60
     - 4.62
     - 5.19
   * - Leakage
     - 2.89
     - 2.91
     - 2.89
     - 2.89
   * - Total, estimate
     - 144.18
     - 97.79
     - 97.84
     - 103.08
   * - Standard-cell part
     - 19.51
     - 18.14
     - 18.20
     - 20.40

The macro clock pins' part is the kit's Liberty energy of 1.345 pJ on
each edge of a macro clock pin times that pin's toggle rate. The fixed
macro figures are those that the specification sets for IR analysis
(4 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per 128x64 macro), which
the sign-off command adds to every macro whatever it does, so no design
change reaches them. The leakage holds 2.71 mW of the macros in both
releases. The standard-cell part is the clock tree with its nets to the
macro clock pins, the registers, the combinational cells and their
leakage. It rests on the kit's cell models and is reported apart from the
total. Release 1.5 has 19,412 registers on gated clocks and 1,969 on the
free-running clock, against 19,413 and 1,968 in release 1.4 and 18,926
and 2,454 in release 1.3. The SLVT cells leak 0.063 mW of the 0.182 mW of
standard-cell leakage (run 43, ``runs/power_table_r15_891.txt``).

Every macro figure rests on the kit's placeholder macro views, which are
typical only and charge an idle clock edge as much as an access. A
compiled SRAM draws far less with its enable low, so the 44.98 mW that
the macro clock gates save on these views is an upper bound of what they
save in silicon, and the totals are estimates.

Each change of release 1.4 was measured on a layout of its own, on the
same workload frame of 48 x 4 tiles, as given below (run 35). Those
layouts had the pin placer's pins. The release layout, with the pins of
release 1.3, is that of run 36.

.. list-table:: Workload power at TT by change, 48 x 4 tiles (mW)
   :header-rows: 1

   * - Layout
     - Total, estimate
     - Macro clock pins, estimate
     - Standard-cell part
   * - Release 1.3 (run 34)
     - 144.18
     - 69.53
     - 19.51
   * - Macro clock gating (``304f018``, run 35)
     - 98.60
     - 24.55
     - 18.89
   * - And quiet vector write data (``110ad32``, run 35)
     - 98.57
     - 24.55
     - 18.87
   * - And gated fetch walkers (``95b9d85``, run 35)
     - 97.90
     - 24.55
     - 18.10
   * - Release 1.4 (run 36)
     - 97.79
     - 24.55
     - 18.14

The macro clock gates carry the cut, 45.58 mW of the total, of which 44.98
mW is on the macro clock pins and about 0.5 mW in the clock nets to them.
Quiet write data on the three previous-row vector macros gain 0.03 to 0.08
mW, no more than the figures move from one layout to the next, because the
sign-off command counts no internal power on the macros' data pins. The
gated fetch walkers move 481 registers off the free-running clock and take
0.77 mW off the standard-cell part.

A gated macro clock pin draws 2.69 pJ in each cycle in which it is
clocked, so its power follows its clocked-cycle duty and the grade's
clock. The figures below are at 891 MHz, and at 1 GHz each power figure
is 1.122 times larger. The duty
of each pin was counted on the release 1.3 RTL over the bench's workload
frame of 48 x 4 tiles and over a whole 960 x 540 frame, as given below
(run 34). The bench frame spends about 15% of its cycles filling and
draining with the macros idle, and it fetches window strips of 2 beats
instead of 8, so it implies less macro clock power than a product frame.

.. list-table:: Clocked-cycle duty of the macro clock pins and the power it implies (run 34)
   :header-rows: 1

   * - Pins
     - Duty, 48 x 4 tiles
     - Duty, 960 x 540 tiles
     - mW, 48 x 4 tiles (estimate)
     - mW, 960 x 540 tiles (estimate)
   * - 8 window files, read clock
     - 69.0%
     - 76.3%
     - 13.22
     - 14.63
   * - 8 window files, write clock
     - 4.3%
     - 18.9%
     - 0.83
     - 3.63
   * - 4 compensation caches (256x64)
     - 35.2%
     - 67.1%
     - 3.38
     - 6.43
   * - 4 merge buffers (256x64)
     - 69.0%
     - 76.3%
     - 6.61
     - 7.32
   * - 5 vector macros (256x128)
     - 4.2%
     - 5.1%
     - 0.50
     - 0.61
   * - All 29 pins
     - 35.3%
     - 46.9%
     - 24.54
     - 32.62

Clocked in every cycle, the 29 pins would take 69.51 mW. On the bench
frame the gated pins of runs 36 and 43 take 24.55 mW, the 24.54 mW that
the duty implies, so each gate opens only in the cycles of an access; at
1 GHz they take 27.54 mW (run 43). Over a whole 960 x 540 frame the duty
implies 32.62 mW of macro clock power at 891 MHz and 36.6 mW at 1 GHz,
8.1 and 9.1 mW more than on the bench frame. This is an analysis of duty on the
placeholder views, and no power has been measured over a 960 x 540
frame.

The sign-off finds the block's own static drop at the workload power of
the grade, on the frame of 48 x 4 tiles, on the 0.7 V supply of the TT
corner, with an ideal source at each bump feed point named below. The
limit is then 21.0 mV per rail. The drop rests on the estimated macro
power, so it is an estimate too. The 1 GHz grade draws more and sets the
SoC's share. The drop of release 1.6 at each grade is given below with
the share of the 3% limit that it leaves for the SoC (run 51, sign-off).
Its power density is about a tenth higher than release 1.5's. The VSS
drop rose by about a quarter, worst at window macro 1 as in release 1.5,
while the VDD drop stayed within 0.03 points of release 1.5's, worst at
window macro 4.

.. list-table:: Static IR drop of release 1.6
   :header-rows: 1

   * - Grade and rail
     - Drop in the block
     - Left for the SoC
   * - 891 MHz, VDD
     - 8.57 mV, 1.22%
     - 12.43 mV, 1.78%
   * - 891 MHz, VSS
     - 12.71 mV, 1.82%
     - 8.29 mV, 1.18%
   * - 1 GHz, VDD
     - 9.14 mV, 1.31%
     - 11.86 mV, 1.69%
   * - 1 GHz, VSS
     - 13.57 mV, 1.94%
     - 7.43 mV, 1.06%

The drop of release 1.5 at each grade is given below with the share of
the 3% limit that it leaves for the SoC (run 47, sign-off).

.. list-table:: Static IR drop of release 1.5
   :header-rows: 1

   * - Grade and rail
     - Drop in the block
     - Worst point
     - Left for the SoC
   * - 891 MHz, VDD
     - 8.48 mV, 1.21%
     - clock buffer ``clkbuf_leaf_16_clk``, at (182.8, 177.4) um
     - 12.52 mV, 1.79%
   * - 891 MHz, VSS
     - 10.04 mV, 1.43%
     - window macro 1, at (6.3, 67.4) um
     - 10.96 mV, 1.57%
   * - 1 GHz, VDD
     - 9.39 mV, 1.34%
     - clock buffer ``clkbuf_leaf_16_clk``, at (182.8, 177.4) um
     - 11.61 mV, 1.66%
   * - 1 GHz, VSS
     - 10.70 mV, 1.53%
     - window macro 1, at (6.3, 67.4) um
     - 10.30 mV, 1.47%

The first layout at 1 GHz, with the same grid, gave 9.44
mV (1.35%) on VDD and 10.7 mV (1.53%) on VSS at 103.25 mW (run 42). The
drop of release 1.4 at 97.79 mW is given below with the share of the 3%
limit that it left for the SoC (run 36, sign-off). At release 1.3's
144.2 mW it was 13.8 mV on VDD and 18.6 mV on VSS, on the layout of
releases 1.2 and 1.3 (run 24).

.. list-table:: Static IR drop of release 1.4
   :header-rows: 1

   * - Rail
     - Drop in the block
     - Worst point
     - Left for the SoC
   * - VDD
     - 7.72 mV, 1.10%
     - merge output buffer 1, at (239.2, 155.1) um
     - 13.28 mV, 1.90%
   * - VSS
     - 10.00 mV, 1.43%
     - window macro 1, at (6.3, 67.4) um
     - 11.00 mV, 1.57%

The share that is left covers the SoC's grid from the supply to the bumps,
the bumps themselves and anything above the block's M9. The block is fed
from VDD and VSS bumps on 50 um arrays, the VSS array offset by 25 um in
x and y. Each bump feeds the M9 straps of its net under its 16 um pad, at
five points 3 um apart along each strap. The SoC's bumps must stand at
the positions of the release that it takes, or the drop must be found
again.

The bumps of release 1.6 are given below, in um from the block's
south-west corner. Every pad lies inside the die. They come from the
slot's settings (``flow/outlines/slot.toml``), which also hold the 180
VDD and 220 VSS feed points of the sign-off's drop analysis, written from
the power grid script's output.

.. list-table:: Supply bumps of release 1.6
   :header-rows: 1

   * - Net
     - Bump centres, x
     - Bump centres, y
     - Bumps
   * - VDD
     - 18.125 + 50i, i = 0 to 4
     - 44.5 + 50j, j = 0 to 2
     - 15
   * - VSS
     - 43.125 + 50i, i = 0 to 3
     - 19.5 + 50j, j = 0 to 3
     - 16

The bumps of release 1.5 are given below. Together the two
arrays are centred on that block, and they feed 260 points on each net.

.. list-table:: Supply bumps of release 1.5
   :header-rows: 1

   * - Net
     - Bump centres, x
     - Bump centres, y
     - Bumps
   * - VDD
     - 12.375 + 50i, i = 0 to 4
     - 37.4 + 50j, j = 0 to 3
     - 20
   * - VSS
     - 37.375 + 50i, i = 0 to 4
     - 12.4 + 50j, j = 0 to 3
     - 20

The block's supply straps are on M8 and M9 only, and M3 to M7 carry no
power. The straps are listed below, with the range of each index in
release 1.5 and in release 1.6 (run 50, floorplan).

.. list-table:: Supply straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Positions (um)
     - Extent
   * - M9
     - north to south
     - 1.6 um
     - VDD at x = 5.16 + 6.4k, VSS at x = 8.36 + 6.4k, k = 0 to 37
       (release 1.5) or 0 to 35 (release 1.6)
     - full height
   * - M8
     - east to west
     - 0.144 um
     - over every row edge at y = 2.16 + 0.27n, n = 0 to 724 (release
       1.5) or 0 to 684 (release 1.6), VSS for even n and VDD for odd n
     - full width

7 Physical
==========

Release 1.6 is a rectangle of 236.25 x 189.00 um (1.25:1), the SoC's
slot, and release 1.5 one of 249.75 x 199.80 um, the outline frozen at
RTL freeze. Every position in this document is in um from the south-west
corner of the outline of the release that it names. The rows and cells
stand 2.16 um inside the outline, so the core is 231.93 x 184.68 um in
release 1.6 and 245.43 x 195.48 um in release 1.5. The cells and macros,
fill and decoupling cells aside, cover 69.44% of the core of release 1.6
(run 51, sign-off) against the own check's limit of 75%. In release 1.5
they cover 62.56% (run 43, sign-off), against 62.16% in release 1.4 and
the limit of 64%. Signals are routed on M1 to M7, and the supply on M8
and M9. The exact position of every pin is in the pin order (section
1.1).

The pins of release 1.6 keep the edges and the order of release 1.5's
and are placed anew along the slot's edges. Each pin moves to its place
of release 1.5 scaled by the edge's length and is snapped to the track
pitch of its layer, 0.048 um from 0.012 um, at least 0.096 um from its
neighbour. The north pins move by at most 0.316 um from their scaled
places and the west pins by at most 0.573 um. The pins of release 1.6
are given below (``flow/pins_slot.csv``).

.. list-table:: Pin sides of release 1.6
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span of the pin centres
   * - North
     - ``m_axi_*``, 714 pins
     - M5
     - x = 11.580 to 224.268
   * - West
     - ``clk``
     - M4
     - y = 2.604
   * - West
     - ``rst_n``, ``ctrl_rst_n``, ``ctrl_phase``
     - M4
     - y = 11.340 to 11.532
   * - West
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M4
     - y = 83.772 to 110.220
   * - West
     - ``s_axil_*``, ``irq``
     - M4
     - y = 112.140 to 183.180
   * - East, south
     - none
     -
     -

The pins of release 1.5 stand on the same edges at the places of release
1.3, as given below. The figures are those of release 1.4's pin order,
from which release 1.5's pins are placed. The pin order of release 1.5
is byte for byte the same, and its view check finds 714 pins of 37 ports
on the north edge and, besides ``clk``, 150 pins of 27 ports on the west
edge (run 47, views).

.. list-table:: Pin sides of release 1.5 (run 36, pin order)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span of the pin centres
   * - North
     - ``m_axi_*``, 714 pins
     - M5
     - x = 12.25 to 237.08
   * - West
     - ``clk``
     - M4
     - y = 2.75
   * - West
     - ``rst_n``, ``ctrl_rst_n``, ``ctrl_phase``
     - M4
     - y = 11.96 to 12.16
   * - West
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - M4
     - y = 88.57 to 116.41
   * - West
     - ``s_axil_*``, ``irq``
     - M4
     - y = 118.52 to 193.60
   * - East, south
     - none
     -
     -

Each signal pin is 0.084 um deep from the edge and 0.024 um wide. The
macros stand in three groups. Eight 128x64 window register files lie in
the west half near the south edge, five 256x128 vector macros along the
south edge in the east, and eight 256x64 buffers in one row below the
north edge.

Technology rule 3 keeps one M7 track in five free for the SoC's
sensor-interface routing. M7 runs north to south on the kit's 0.064 um
pitch from x = 0.016, and the reserved tracks are every fifth one from the
first. They lie at x = 0.016 + 0.32k, for k = 0 to 738 in release 1.6
(739 tracks of 3,691) and for k = 0 to 780 in release 1.5 (781 tracks),
over the full height, each kept clear over the 0.032 um width of an M7
wire. The compliance report found no block shape on any of them, on
release 1.4 (run 36), on release 1.5 (run 47) or on release 1.6 (run
51). The tracks
fall on the SoC's M7 grid when the block's x origin is a multiple of 0.064
um, and they continue a pattern counted the same way from the SoC's origin
when it is a multiple of 0.32 um.

The abstract LEF shows each reserved track as a channel in its M7
obstruction. The obstruction is one rectangle over the full height
between each pair of neighbouring reserved tracks and one at the east
edge, 739 in release 1.6 and 781 in release 1.5, and the channel over the track at x = 0.016 + 0.32k runs from x =
0.32k to 0.032 + 0.32k. The channel width is the M7 pitch less the M7
spacing of the kit's technology LEF (0.064 - 0.032 um), one wire of the
default width, so it is no wider than the band that rule 3 keeps free. A
SoC wire on a reserved track must therefore be of the default width and
centred on the track. The nearest block shapes on M7 lie on the
neighbouring tracks, 0.032 um from the channel edges, which is the M7
spacing. This was measured by hand on the layout of run 7 (run 8) and has
not been measured on a later layout. Neither the compliance report nor the view
check measures this spacing. The other layers keep the obstructions that
``write_abstract_lef`` gives them.

At the block's edges the SoC must respect the following:

- The SoC must place nothing inside the outline on M1 to M9, except its
  wires on the reserved M7 tracks and its connections to the M9 straps
  under the bumps.
- The M8 straps end on the west and east edges, and the M9 straps on the
  north and south edges. A SoC shape on M8 or M9 at those edges must
  continue a strap of the same net at the same position, or keep the
  layer's spacing from the edge.
- The signal pins must be reached from outside the outline on their own
  layer, M5 on the north edge and M4 on the west edge.

7.1 Spare cells
---------------

The block carries spare cells for changes after tape-out that touch only
metal and via layers. They are fixed at placement and no later stage
moves, resizes or removes them, which the own check ``own-spares`` holds
against the placement's record. Their figures from the final layouts are
given below (runs 43 and 51, own check on the final DEF).

.. list-table:: Spare cells
   :header-rows: 1

   * - Item
     - Release 1.5 (run 43)
     - Release 1.6 (run 51)
   * - Groups, each of 20 cells in two rows about 5 um wide
     - 57
     - 55
   * - Macro-edge clusters, each of ``HB1xp67``, ``HB2xp67``,
       ``HB4xp67`` and a tie
     - 44
     - 44
   * - Spare cells
     - 1,316, 1.42% of the 92,420 placed cells, 144.3 um2
     - 1,276, 1.45% of the 87,780 placed cells, 139.7 um2
   * - Reach, every site within this distance of a group centre
     - 19.7 um
     - 19.8 um
   * - Clock sinks
     - 114 scan flops, 9 on the ``clk`` net and 105 behind 60 clock gates
     - 110 scan flops, 108 on ungated nets of ``clk`` and 2 of
       ``clk_ctrl`` (run 50)
   * - Leakage at TT
     - 0.64 uW
     - 0.62 uW
   * - REVISION ties
     - 4, beside groups 30 and 31, their nets on M1 to M3
     - 4, beside spare groups

A group holds two ``INVx1``, a ``BUFx2`` and a ``BUFx4``, two ``NAND2x1``,
two ``NOR2x1``, two ``AOI21x1``, an ``OAI21x1``, an ``XOR2x1``, an
``AO22x1`` as a 2:1 select, ``HB1xp67``, ``HB2xp67`` and ``HB4xp67``, two
``SDFHx1`` scan flops, and a ``TIELOx1`` and a ``TIEHIx1``, all LVT. The
second ``AOI21x1`` takes the place of the ``INVx2`` of releases 1.2 and
1.3. With one ``AOI21x1`` a group, the change of release 1.3 had to take
one for read data bit 2 from a group 33.6 um from its pins (*hdr_recon
metal-only changes*, section 5.5). Every spare input and each spare flop's
D pin is on the group's low tie net (``spare_gNN_lo``), and every output
is open. The spare flops are in the scan chains, with
scan enable on ``scan_en``. In release 1.5 each is clocked from a leaf
near it, so most hang behind the clock gates of the logic around them. In
release 1.6 each spare group has a planned clock, ``clk_ctrl`` where at
least a quarter of the design flops within 20 um are on it and ``clk``
elsewhere, and its flops hang on ungated nets of that clock (*hdr_recon
metal-only changes*, section 1.2). The
groups stand on a grid of about 27 um with extra groups in the macro
channels, and the clusters along the pin edge of every macro, outside its
2 um halo, at most 20 um apart. Their places are in
``build/place/spares.txt``, and *hdr_recon metal-only changes*, section 3,
describes how a change uses them.

The four bits of REVISION (section 2.1) come from tie cells that stand
beside spare groups, fixed and dont_touch. In release 1.5 they stand
beside groups 30 and 31, as listed below (run 43, own check), and in
release 1.6 ``own-spares`` reports their places (run 51). Their tie nets are routed on M2 and M3 only, with M1 at
the pins, so a change of a bit makes no mask above M4 and V3 new. A metal change flips a bit by moving its one connection
to the group's other tie. A bit that reads 1 joins the group's low tie
net, and a bit that reads 0 takes the group's ``TIEHIx1``.

.. list-table:: REVISION ties of release 1.5 (run 43)
   :header-rows: 1

   * - Bit
     - Cell
     - Place (um)
     - Beside
   * - 0
     - ``TIEHIx1``
     - (15.7, 127.4)
     - ``spare_g30``
   * - 1
     - ``TIELOx1``
     - (43.0, 127.7)
     - ``spare_g31``
   * - 2
     - ``TIELOx1``
     - (43.3, 127.7)
     - ``spare_g31``
   * - 3
     - ``TIELOx1``
     - (42.7, 127.7)
     - ``spare_g31``

8 Operation on the NoC
======================

Software programs a frame as *hdr_recon interface*, section 5, describes.
The output buffers must not overlap the input buffers or each other. The
frame layouts in memory are those of release 1.0, and release 1.1 changed
only the order and the volume of the traffic, as described below.
Releases 1.2 to 1.6 keep that traffic. Every figure of this section is
in core cycles and holds at both grades. A core cycle is 1.122 ns at 891
MHz and 1 ns at 1 GHz, so a round trip in ns differs by grade.

8.1 Walk order
--------------

The block processes a frame in passes of two tile rows. Pass ``p`` covers
tile rows ``2p`` and ``2p+1`` and walks the columns from the west edge,
the upper tile of a column before the lower one::

    (0, 2p), (0, 2p+1), (1, 2p), (1, 2p+1), ..., (W-1, 2p), (W-1, 2p+1)

When the frame has an odd number of tile rows, the last row is a pass of
its own, walked from west to east. HDR tiles, luma beats and vector beats
are written in walk order (a vector beat at the position of the last of
its 8 tiles), and every read is requested for the tile of the
walk that first uses its data (*hdr_recon motion-compensated HDR block*,
sections 3.1 and 6.2).

8.2 Streams
-----------

Every transfer is an INCR burst of 32-byte beats on the ID of its stream,
as *hdr_recon interface*, section 3, specifies. The streams are listed
below with their beats a tile in the interior of a frame of two-row
passes, since clamping at the frame edges only saves beats. A compensation
read costs 4 beats a tile when the tile's vector equals its left
neighbour's, 8 when they differ and ``dx`` is a multiple of 4, and 12
otherwise.

.. list-table:: NoC streams
   :header-rows: 1

   * - Channel
     - ID
     - Stream
     - Burst
     - Beats a tile
   * - Read
     - 0
     - current raw tile
     - 4 beats
     - 4
   * - Read
     - 1
     - luma tile above
     - 1 beat, for the upper tile of each column, in every pass but the
       first
     - 0.5
   * - Read
     - 2
     - window strip, ``ARQOS`` 15
     - up to 8 beats, one luma tile column of 64 rows, split at 4 KB
       boundaries
     - 4
   * - Read
     - 3
     - previous vectors
     - 1 beat of 8 vectors of one row
     - 0.125
   * - Read
     - 4
     - compensation
     - 1 beat
     - 4, 8 or 12
   * - Write
     - 0
     - HDR tile
     - 4 beats
     - 4
   * - Write
     - 1
     - luma
     - 1 beat, the two luma tiles of a column
     - 0.5
   * - Write
     - 2
     - vectors
     - 1 beat of 8 vectors of one tile row
     - 0.125

A tile therefore reads 12.6 beats with coherent motion, 16.6 when the
vectors differ and ``dx`` is a multiple of 4, and 20.6 when they differ
and ``dx`` is not, against 16.6, 20.6 and 24.6 in release 1.0. It writes
4.6 beats, against 5.1. One window strip of 64 rows serves both tiles of a
column, and the luma tile above is read once a column, because the upper
neighbour of a lower tile is the upper tile of its own column.

A luma write beat holds the two luma tiles of a column. In a one-row last
pass it holds one tile and is written with ``WSTRB`` 0x0000FFFF, so the
low 16 bits of ``m_axi_wstrb`` are high in every write. The vector
write-back gathers the vectors of each tile row into beats of its own, so
the two rows of a pass write separate vector beats.

The previous-frame vectors are read in groups, one for each eight tile
columns of a pass. Group ``b`` of pass ``p`` is one single-beat read of
each of rows ``2p+1`` and ``2p+2`` at positions ``8b`` to ``8b+7`` (of
rows 0, 1 and 2 in the first pass), each row only where it lies inside the
frame. The reads of a group take one place in the request order. A
one-row last pass reads no vectors. A luma read of the row above goes out
only after the write response of that luma beat.

8.3 Request order
-----------------

The raw tiles, luma tiles above and vector groups are requested in the
order of the tile that first uses their data, and none more than 12 tiles
ahead of the tile that the estimator runs. Compensation reads belong to
tiles already estimated, so they go ahead of those three streams without
breaking the order. Among the three the earliest tile goes first, and
requests for the same tile go in the order vectors, luma above, raw tile.
A stream that its own credit holds does not hold back the others. Raw
tiles wait when 16 are not yet taken by the estimator or 32 not yet
compensated, and luma tiles above wait when 16 are outstanding or queued.
After a long stall a vector group can therefore go out ahead of raw tiles
of earlier tiles.

Window strips are keyed to the first column that reads them. Column ``tx``
reads strips ``tx-13`` to ``tx+12`` of its pass, so strip ``s`` is keyed to
the upper tile of column ``s-12``, and for ``s`` below 12 the key counts
back into the last columns of the pass before. A strip goes out when its
key is within the 12-tile lookahead and its slot in the window store is
free. The strips thus leave one a column, also at a pass change, where the
13 strips that the first column of a pass needs (104 beats) would
otherwise leave together and hold the read channel for some 100 cycles.

The lead of each read stream over its use is given below, in tile slots
and in core cycles at the 20-cycle slot (240 cycles are 269 ns at 891
MHz and 240 ns at 1 GHz). Each lead covers the 200-cycle round trip and
the 8 beats of a strip while the block runs at its slot.

.. list-table:: Lead of the read streams
   :header-rows: 1

   * - Stream
     - Lead
     - Set by
   * - Raw tile, luma tile above, previous vectors
     - 12 tile slots, 240 cycles
     - the lookahead
   * - Window strip
     - 12 tile slots, 240 cycles
     - the 32 strip slots of the window store
   * - Compensation
     - up to 32 blocks
     - the descriptor queue of the fill

8.4 Assumptions on the NoC
--------------------------

The throughput figures of section 8.5 rest on a NoC that returns read
bursts in the order in which it accepted them, across IDs as well as
within one, after a fixed read round trip (``ARVALID`` and ``ARREADY``
high to the first ``RVALID`` of that burst) of 200 core cycles, as the
testbench's NoC model does by default. That is 224 ns at 891 MHz and 200
ns at 1 GHz. They also assume a read data
channel that can deliver a beat every cycle, and write channels that
accept a beat every cycle on average. AXI4 lets a NoC return the bursts of
different IDs in any order, and the block writes correct frames on such a
NoC because it steers every response by its ID. A longer round trip, a
latency that varies, or bursts returned out of issue order slow the block
without a functional error. Section 8.6 gives the rates for these cases,
and so the block's requirement on the NoC. ``RREADY`` falls while a
destination buffer is full, for at most 5 consecutive cycles while
``RVALID`` is high.

8.5 Tile rate
-------------

The tile slot is 20 core cycles, so after a NoC stall the block catches up
by running faster than 24 cycles a tile. The target is 24 cycles a tile
at both grades. 8K60 needs 28.6 cycles a tile at 891 MHz and 32.2 at
1 GHz. The measured rates are given below.

.. list-table:: Tile rate
   :header-rows: 1

   * - Case
     - Cycles a tile
     - Run
   * - Coherent motion (bench run ``workload``)
     - 19.78
     - run 43, sign-off of both grades
   * - Every vector differs from its left and upper neighbours' and no
       ``dx`` is a multiple of 4, tile rows 8 to 13 of a 24 x 20 frame
       (bench run ``incoherent``)
     - 21.47, against 23.67 in release 1.1
     - run 43, sign-off of both grades (23.67 in release 1.1, run 20)
   * - Whole 960 x 540 frame on the RTL (``make own-frame8k``), every
       output beat equal to the reference model
     - 20.97, 10,871,179 cycles
     - run 36, own check, on the RTL that release 1.5 keeps
   * - One-row last pass of a 48 x 5 frame with coherent motion (bench
       run ``oddrows``)
     - 26.52, against 20.55 in the pass before
     - run 17, probe run

In the worst case the read beats alone would allow 20.6 cycles a tile. At
round trips of 100 to 200 cycles the rate changes little with the round
trip (section 8.6), because it is set by the read data channel. Over the
measured tiles no cycle passes without a beat while a read is
outstanding, and ``RREADY`` is low in 1.0 cycle a tile, so the channel
carries 20.7 beats and waits 1.0 cycle for each tile (run 22, probe run).
Nearly all the waits follow window strip beats, which the store writes
one every two cycles. In release 1.1 the channel waited 3.1 cycles a
tile, mostly behind raw beats (plan, section 6.4).

In a one-row last pass a column is one tile, so on a wide frame the
strips lead by only 6 tile slots and that row runs at the pace of the
round trip. At a round trip of 200 cycles in issue order it runs at up to
38 cycles a tile. Testbench probes on the RTL of release 1.6 measured
36.97 at most over 640 frames 24 to 960 tiles wide with 1 to 539 tile
rows. The rate rises with the height up to 9 rows and then levels off,
from 35.98 on 960 x 3 to 36.96 on 960 x 539. At 960 tiles wide the pass
adds some 15,600 cycles to a frame, 17.5 us at 891 MHz and 15.6 us at
1 GHz. An 8K frame has 540 tile rows and no such pass.

8.6 Requirement on the NoC
--------------------------

The block's requirement on the NoC is the read round trip at which its
tile rates cross the target of 24 cycles a tile and the 28.6 of 8K60 at
891 MHz, for a NoC that returns bursts in issue order or reorders them,
at a fixed or a varying latency. The round trips are counted in core
cycles, and the tables give them in ns at each grade as well. The rates were measured with the testbench's NoC
model (``make noc-sweep``, run 22) in the four cases below. A burst is
returned whole, without interleaving, one beat a cycle, and bursts of one
ID always return in their issue order. The sweep ran on the RTL of release
1.2 and has not been repeated on releases 1.4 and 1.5, whose bench runs
give the same tile rates at 200 cycles (runs 36 and 43).

.. list-table:: NoC cases of the sweep
   :header-rows: 1

   * - Case
     - Order across IDs
     - Round trip of each burst
   * - In order
     - issue order
     - the mean, fixed
   * - Reordered
     - when a burst ends, the next is drawn uniformly among the oldest
       burst of each ID whose round trip has passed
     - the mean, fixed
   * - Spread
     - issue order
     - drawn uniformly from the mean +/-50%, in whole cycles
   * - Reordered and spread
     - as reordered
     - as spread

The random cases run with eight seeds at each point. The rates are given
below in cycles a tile, the mean over the seeds with the worst in
parentheses, for the bench runs ``workload`` (coherent motion) and
``incoherent`` (every vector differing, tile rows 8 to 13). The default
bench runs are the in-order rates at 200 cycles.

.. list-table:: Tile rate against the mean read round trip (run 22, after the raw-burst fix)
   :header-rows: 1

   * - Round trip, cycles (ns at 891 MHz, ns at 1 GHz)
     - In order, workload
     - In order, incoherent
     - Reordered, workload
     - Reordered, incoherent
     - Spread, workload
     - Spread, incoherent
     - Reordered and spread, workload
     - Reordered and spread, incoherent
   * - 100 (112, 100)
     - 19.78
     - 21.85
     - 19.78 (19.78)
     - 21.34 (21.51)
     - 20.10 (20.29)
     - 21.54 (21.81)
     - 20.94 (21.00)
     - 23.77 (24.06)
   * - 125 (140, 125)
     - 19.64
     - 21.48
     - 19.70 (19.73)
     - 21.32 (21.53)
     - 20.27 (20.43)
     - 21.79 (21.89)
     - 21.32 (21.64)
     - 24.09 (24.26)
   * - 150 (168, 150)
     - 19.73
     - 21.74
     - 19.73 (19.73)
     - 21.37 (21.51)
     - 20.43 (20.69)
     - 22.46 (22.72)
     - 21.54 (21.73)
     - 24.28 (24.46)
   * - 175 (196, 175)
     - 19.73
     - 21.69
     - 19.73 (19.73)
     - 21.42 (21.65)
     - 22.60 (22.85)
     - 24.25 (24.40)
     - 21.94 (22.17)
     - 24.48 (24.74)
   * - 200 (224, 200)
     - 19.78
     - 21.47
     - 19.78 (19.78)
     - 21.44 (21.58)
     - 25.56 (26.09)
     - 26.92 (27.21)
     - 24.45 (25.03)
     - 25.34 (26.04)
   * - 225 (253, 225)
     - 20.65
     - 22.97
     - 20.67 (20.67)
     - 22.18 (22.35)
     - 28.28 (29.22)
     - 29.53 (29.89)
     - 27.10 (27.59)
     - 28.24 (29.25)
   * - 250 (281, 250)
     - 22.60
     - 23.90
     - 22.64 (22.68)
     - 23.67 (23.76)
     - 30.85 (31.07)
     - 32.44 (32.76)
     - 29.94 (30.42)
     - 30.95 (32.06)
   * - 275 (309, 275)
     - 24.56
     - 25.68
     - 24.59 (24.60)
     - 25.58 (25.61)
     - 33.34 (33.69)
     - 35.11 (35.34)
     - 32.58 (33.59)
     - 33.43 (34.85)
   * - 300 (337, 300)
     - 26.39
     - 27.60
     - 26.41 (26.43)
     - 27.64 (27.67)
     - 36.15 (36.64)
     - 37.84 (38.30)
     - 35.28 (36.18)
     - 36.23 (36.61)
   * - 325 (365, 325)
     - 28.21
     - 29.69
     - 28.23 (28.25)
     - 29.72 (29.75)
     - 38.74 (39.86)
     - 40.72 (41.09)
     - 37.91 (39.92)
     - 38.88 (39.42)
   * - 350 (393, 350)
     - 30.03
     - 31.77
     - 30.05 (30.07)
     - 31.80 (31.83)
     - 41.70 (42.65)
     - 43.66 (44.16)
     - 40.68 (41.39)
     - 41.61 (42.68)
   * - 375 (421, 375)
     - 31.85
     - 33.85
     - 31.88 (31.90)
     - 33.89 (33.92)
     - 44.59 (45.64)
     - 46.30 (46.46)
     - 43.05 (46.12)
     - 44.06 (45.99)
   * - 400 (449, 400)
     - 33.68
     - 35.94
     - 33.70 (33.72)
     - 35.97 (36.00)
     - 47.79 (48.66)
     - 49.13 (50.15)
     - 45.56 (47.86)
     - 46.79 (48.12)

The round trips at which each rate crosses 24 and 28.6 cycles a tile are
given below, interpolated linearly between the points of the sweep, which
are 25 cycles apart. The worst rate is that of the worst seed at each
point. Each figure is in core cycles, which are ns at 1 GHz, with ns at
891 MHz in parentheses.

.. list-table:: Round trip in core cycles at which the tile rate crosses each limit (run 22, after the raw-burst fix)
   :header-rows: 1

   * - Case
     - Run
     - 24, mean
     - 24, worst
     - 28.6, mean
     - 28.6, worst
   * - In order
     - workload
     - 268 (301 ns)
     - 268 (301 ns)
     - 330 (370 ns)
     - 330 (370 ns)
   * - In order
     - incoherent
     - 251 (282 ns)
     - 251 (282 ns)
     - 312 (350 ns)
     - 312 (350 ns)
   * - Reordered
     - workload
     - 267 (300 ns)
     - 267 (300 ns)
     - 330 (370 ns)
     - 330 (370 ns)
   * - Reordered
     - incoherent
     - 254 (285 ns)
     - 253 (284 ns)
     - 312 (350 ns)
     - 311 (349 ns)
   * - Spread
     - workload
     - 187 (210 ns)
     - 184 (207 ns)
     - 228 (256 ns)
     - 220 (247 ns)
   * - Spread
     - incoherent
     - 171 (192 ns)
     - 169 (190 ns)
     - 216 (242 ns)
     - 213 (239 ns)
   * - Reordered and spread
     - workload
     - 195 (219 ns)
     - 191 (214 ns)
     - 238 (267 ns)
     - 234 (263 ns)
   * - Reordered and spread
     - incoherent
     - 118 (132 ns)
     - above 24 at 100
     - 228 (256 ns)
     - 220 (247 ns)

The block therefore needs the NoC to meet one of the following for the
target of 24 cycles a tile in the worst case:

- Bursts in issue order, or reordered across IDs, at a round trip of at
  most 250 cycles under load (281 ns at 891 MHz, 250 ns at 1 GHz).
- Bursts in issue order at a varying latency whose mean is at most 165
  cycles (185 ns at 891 MHz, 165 ns at 1 GHz) and whose longest is at
  most 1.5 times the mean.

For 8K60 alone at 891 MHz the limits are 310 cycles (348 ns), and a mean
of 210 cycles (236 ns) with the same spread. At 1 GHz 8K60 allows 32.2
cycles a tile. In issue order the rates reach it at round trips of about
380 cycles (workload) and 355 cycles (incoherent), and at a latency
spread by +/-50% at means of about 264 and 248 cycles, in ns the same. A NoC that both reorders and varies its latency by
+/-50% meets 24 on the mean over the seeds up to a mean round trip of 118
cycles (132 ns at 891 MHz, 118 ns at 1 GHz), but its worst seed misses
it at every point of the sweep, at 100 cycles by 0.06 cycles a tile
(24.06). It meets 8K60 at 891 MHz up to a mean of 220 cycles (247 ns).

In issue order a burst also waits for every older burst, so under load a
varying latency acts close to a fixed round trip at its longest value, and
the spread case crosses each limit at 0.65 to 0.7 times the in-order round
trip. Above 200 cycles in issue order each rate grows by 1/14 (workload)
to 1/12 (incoherent) cycle a tile for each cycle of round trip, because
the raw tiles, luma tiles above, vector groups and window strips all lead
their use by 12 tile slots (section 8.3). Up to 200 cycles the worst case
is set by the read data channel (section 8.5), and reordering alone
changes it by less than 0.6 cycles. With reordering the compensator's
requests can fill the fill's descriptor queue of 32 blocks: at a fixed
100 cycles they wait 2,015 to 2,120 cycles for room over the 144 measured
tiles of the incoherent run, and the estimator waits 138 to 153 cycles for
the compensator to take a vector, but the rate stays at 21.26 to 21.49
cycles a tile (seeds 1 to 3, run 22, probe run).

Reordering together with a spread latency holds the raw tiles instead. In
the incoherent run at 100 cycles the estimator waits 492 to 578 cycles for
the raw tile's luma over the 144 measured tiles (180 in order at 200), and
none for the compensator. The read data channel is then without a beat
for 86 to 147 cycles while reads are outstanding, and ``RREADY`` is low
for 315 to 367 cycles, in which raw beats are refused 107 to 150 times
(8 in order at 200). Such a NoC returns raw bursts back to back, and a
raw burst that follows the one before within a few cycles finds the merge
input skid and the quad-sum queue, which hold one burst, still partly
full (run 22, probe run). Every run of the sweep wrote
correct frames, and the NoC checker passed in each.

9 Known limits and open items
=============================

The items below are limits of the block, its views or its surroundings
that the SoC has to allow for, and items of earlier releases that are now
closed or met. Each names its figure and the run that gave it.

.. list-table:: Known limits and open items
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Status
   * - Constant outputs
     - ``m_axi_wstrb[15:0]`` are high in every write (section 8.2). Run
       18 failed the structure check on them; they are now listed among
       the allowed constant outputs with their reason.
     - run 18, sign-off; ``--only structure`` after the change
     - closed
   * - Throughput when every tile's vector differs from its neighbours'
     - 21.47 cycles a tile over tile rows 8 to 13 of a 24 x 20 frame,
       against 24, a margin of 2.53 cycles (10.5%), also on releases 1.4
       and 1.5 at both grades.
       It rests on the NoC assumptions of section 8.4. The estimator
       starts the same tiles at 21.53 to 21.69 cycles a tile at round
       trips of 100 to 200 cycles, and the figure moves between 21.47
       and 21.85. Release 1.1 ran 23.67, a margin of 0.33 cycles.
     - run 22, sign-off bench and probe run, after the raw-burst fix;
       runs 36 and 43, sign-off bench; runs 17 and 20 for release 1.1
     - met
   * - Read round trip and return order
     - The worst case meets 24 cycles a tile up to a round trip of 250
       cycles in issue order or reordered, and up to a mean of 165 cycles
       at a latency spread by +/-50% in issue order. Reordered with that
       spread it meets 24 on the mean up to 118 cycles, and its worst
       seed misses 24 at every round trip from 100 cycles (section 8.6).
       The sweep ran on the RTL of release 1.2.
     - run 22, sweep, after the raw-burst fix
     - requirement on the NoC
   * - Read data channel in the worst case
     - ``RREADY`` is low in 141 cycles over the 144 measured tiles of the
       incoherent run at 200 cycles, 1.0 cycle a tile, while no cycle
       passes without a beat with reads outstanding, so the channel sets
       the worst case at 21.7 cycles a tile. The waits follow window
       strip beats, which the store takes one every two cycles (129
       refusals), raw beats (8) and previous vectors (3). Release 1.1
       waited 453 cycles, 288 refusals of them on raw beats (plan,
       section 6.4).
     - run 22, probe run, after the raw-burst fix
     - limit
   * - One-row last pass
     - 26.52 cycles a tile against 20.55 in the pass before, on a frame
       48 tiles wide. Up to 38 at a round trip of 200 cycles on any width,
       with 36.97 the highest measured, on frames 936 to 960 tiles wide
       (section 8.5).
     - run 17, probe run; run 55, probes on the RTL of releases 1.6
       and 1.7
     - limit
   * - Core clock insertion delay
     - On release 1.5 the latest ``clk`` sink, with the 29 macro clock
       pins among the sinks, sees the clock 286.8 ps after the pin at SS
       on the sign-off's parasitics, 63.2 ps inside the 350 ps limit. On
       release 1.4 it was 305.3 ps, 44.7 ps inside the limit, and
       releases 1.2 and 1.3 left 71.7 ps (run 24). With LVT clock cells
       run 19 gave 350.2 ps. On release 1.6 it is 298.6 ps (run 54),
       and on release 1.7 284.3 ps (run 56).
     - run 47, own check; run 36 for release 1.4; runs 54 and 56 for
       releases 1.6 and 1.7
     - met
   * - Static IR drop against 0.63 V
     - The specification states the limit as 3% of 0.63 V (18.9 mV).
       Against it the drops of release 1.5 at 1 GHz leave 9.5 mV on VDD
       and 8.2 mV on VSS, those of release 1.6 9.8 mV and 5.3 mV, and
       those of release 1.7 8.8 mV and 5.3 mV. Release 1.4's drops left
       11.2 mV on VDD and 8.9 mV on VSS.
     - run 47, sign-off; runs 51 and 56 for releases 1.6 and 1.7; run
       36 for release 1.4
     - limit
   * - Workload power
     - At TT on the bench's workload frame of 48 x 4 tiles, 97.84 mW at
       891 MHz and 103.08 mW at 1 GHz against 110 mW, with a
       standard-cell part of 18.20 mW against 19.5 mW and 20.40 mW
       against 21.9 mW. The macro part rests on the kit's placeholder
       views, so the totals are estimates and the 44.98 mW that the
       macro clock gates save on them at 891 MHz is an upper bound of
       the silicon gain (section 6). Release 1.6 takes 98.09 mW and
       103.37 mW, with standard-cell parts of 18.45 mW and 20.68 mW, and
       release 1.7 97.81 mW and 103.05 mW, with 18.17 mW and 20.36 mW.
     - runs 34 and 35; run 43, sign-off of both grades; runs 51 and 56
       for releases 1.6 and 1.7
     - met at both grades, estimate
   * - Power over a product frame
     - No power has been measured over a 960 x 540 frame. The macro
       clock duty of that frame implies 32.62 mW of macro clock power on
       the placeholder views at 891 MHz and 36.6 mW at 1 GHz, against
       24.54 and 27.54 mW on the bench frame of 48 x 4 tiles.
     - run 34, duty on the RTL
     - estimate
   * - Macro timing and power
     - Typical-only views, with timing derated by 10% and 79.64 mW of
       power at 891 MHz and 82.68 mW at 1 GHz on the frame of 48 x 4
       tiles, 52.00 mW of it the fixed figures of the specification
     - run 43, sign-off
     - estimate
   * - Abstract of release 1.5
     - Every layer of the layout is new, so the SoC must take the
       release 1.5 LEF (section 1.6). Its size, 867 pins and pin order
       are those of release 1.4, and its obstructions change on M2 to
       M6 and on the threshold-voltage layers.
     - run 47, views
     - requirement on the SoC
   * - Abstract of release 1.6
     - Outline, pin places and every layer are new, so the SoC must
       take the release 1.6 LEF (section 1.7). Its size is 236.25 x
       189.00 um, and its 867 pins keep the names, layers, edges and
       order of release 1.5.
     - run 51, views
     - requirement on the SoC
   * - Abstract of release 1.7
     - Every layer is new, so the SoC must take the release 1.7 LEF
       (section 1.8). Its size and pin places are those of release 1.6.
     - run 56, views
     - requirement on the SoC
   * - Supply bumps of releases 1.6 and 1.7
     - 15 VDD and 16 VSS bumps at the places of section 6, against 20
       of each in release 1.5. The drops of releases 1.6 and 1.7 hold
       only for bumps at these places.
     - run 51, sign-off
     - requirement on the SoC
   * - Spare flops behind clock gates
     - In release 1.5, 105 of the 114 spare flops hang behind functional
       clock gates, which a metal change must take as they are;
       ``own-spares`` lists them. In release 1.6 none do: 108 hang on
       ungated nets of ``clk`` and 2 of ``clk_ctrl``.
     - run 50; ``own-spares`` on release 1.5's layout
     - closed in release 1.6
   * - Speed grade
     - One layout serves 891 MHz and 1 GHz, with the SDC of each grade
       and mode. The 1 GHz grade closes with +33.1 ps of setup at SS,
       the 891 MHz grade with +155.1 ps. Release 1.6 closes with +27.9 ps
       and +149.9 ps, and release 1.7 with +25.7 ps and +147.7 ps.
       REVISION reads 1 on both grades of every release from 1.3 on, and
       the SoC's identification tells them apart.
     - run 43, sign-off of both grades; runs 51 and 56 for releases 1.6
       and 1.7
     - met
   * - DRC
     - No marker beyond a stock block's in any of nine draws on the
       release 1.4 layout, which reached 334 of the die's 500 windows;
       the 166 others, most over macros and along the west edge, are
       listed in ``runs/drc_windows14.txt``. The release 1.2 layout was
       drawn in 381 windows over 17 draws, and every window that the
       wiring of release 1.3 crosses in run 31. The release 1.5 layout
       is drawn in run 45 and the release run. The sign-off of each
       grade drew the same default 100 windows, with no marker beyond a
       stock block's (run 47). Fourteen more seeds found no marker
       either, and the fifteen draws reach 368 of the 500 windows; the
       132 never drawn, most of them over the macros, are listed in
       ``runs/drc_windows15.txt`` (run 45). The layout of release 1.6
       has 456 windows. The sign-off of each grade drew the same default
       92, with no marker beyond a stock block's (run 51), and the
       draws of run 53 reach 323 of the 456. The default draw and nine
       seeds on the layout of release 1.7 found no marker and reach 311
       of the 456 windows; the 145 others are listed in
       ``runs/drc_windows17.txt``.
     - runs 45 and 47; runs 36 and 39 for release 1.4; runs 27 and 31
       for releases 1.2 and 1.3; runs 51 and 53 for release 1.6; run 56
       for release 1.7
     - sampled
   * - Metal-only change of REVISION
     - On release 1.4 the trial change that counts REVISION up to 2 made
       masks new up to M5, because the tie net of bit 1 was routed up to
       M5. On release 1.5 the four tie nets stay on M1 to M3, so such a
       change makes M1 to M4 and V1 to V3 new at most. The trial on the
       release 1.5 layout is not released, and the trials on releases
       1.6 and 1.7 are runs 52 and 56, each with M1 to M4 and V1 to V3
       new.
     - run 37 for release 1.4; runs 43 and 44; runs 52 and 56
     - closed
   * - Mutant survivors
     - The default draw catches every mutant; seeds 1 to 4 meet the
       bars and their survivors are answered or listed in run 38. The
       two on a merge output macro's chip enable are now caught by the
       merge unit testbench, which checks every macro clock pin, and
       the estimator testbench catches mutant 95 of seed 4, so 5 are
       caught by unit testbenches, 1 is proved and 8 stay listed.
       From release 1.6 on CI runs the unit testbenches and every
       caught mutant.
     - runs 38 and 46
     - listed

The tile rate with every vector differing was the open goal of release
1.0, which ran the same frame and measure at 29.81 cycles a tile (run 14).
The walk in passes and the request order bring it to 23.67 (run 17, bench
figures), and the sign-offs of runs 18 and 20 give the same figure, so the
item is closed. The raw-burst fix brings it to 21.47 (run 22). Up to a
round trip of 200 cycles the rate is set by the read data channel, and
beyond that by the round trip over a lead of 12 tile slots, so a NoC with
a longer or more varying round trip can take it above 24 while every frame
stays correct (section 8.6). Technology rule 1 held on the layout of
release 1.4, where none of the 27,415 clock trunk shapes below M6 lay
beyond 1 um of a pin of its net (run 36, compliance report), and on the
layout of release 1.5, where none of 27,861 did (run 47, compliance
report).
