.. ======================================================================
.. integration.rst
.. Notes for integrating hdr_recon into the SoC
.. ======================================================================

##############################
hdr_recon integration notes
##############################

1 Hand-off views
================

``make views`` writes the hand-off views of the final layout into
``build/views/`` and then checks them against each other. Its own steps
read only the final layout in ``build/final/``. Each view and the way it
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
     - abstract, 249.75 x 199.80 um, signal pins on M4 (west) and M5
       (north), supply pins on M8 and M9, obstructions
     - ``write_abstract_lef`` in the SS session of ``flow/views.tcl``
   * - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner each
     - ``write_timing_model`` in ``flow/views.tcl``, one session a corner
       with only that corner's Liberty loaded, from the functional SDC
       without its port drivers (``views_SS.sdc`` and so on)
   * - ``hdr_recon.v``
     - final netlist with the 16 scan chains stitched
     - the end of the flow (``flow/finish.tcl``)
   * - ``hdr_recon.spef``
     - parasitics of the final layout
     - extraction at the end of the flow
   * - ``hdr_recon_func.sdc``, ``hdr_recon_shift.sdc``
     - constraints of the functional and scan shift modes
     - ``write_sdc`` after ``constraints/hdr_recon.sdc`` or
       ``constraints/hdr_recon_shift.sdc`` was read on the final layout at
       SS (``flow/view_sdc.tcl``)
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
reference register instead, so they read in any OpenROAD-based timer, and
they give the same worst setup and hold slack at SS as the committed
files. The Liberty models were written with no port drivers, so the SoC's
constraints add its own drivers and loads. The models leave out the reset
exceptions (the maximum delay to the synchronizer clears), so the arcs of
``rst_n`` and ``ctrl_rst_n`` can be tighter than the block's own timing.

Every arc of the models is related to ``clk``, because the control clock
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
slew, are given below for the layout of run 7. The minimum period covers
every path inside the block, macro reads included. The macros have a
typical view only, which serves every corner, so the minimum period is an
estimate at each corner.

.. list-table:: Model figures (ps)
   :header-rows: 1

   * - Corner
     - Clock tree delay, early
     - Clock tree delay, late
     - Minimum period (estimate)
   * - SS
     - 275.9
     - 320.9
     - 1,058.9
   * - TT
     - 208.2
     - 241.0
     - 763.0
   * - FF
     - 169.3
     - 196.3
     - 602.6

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
- A port arc of the SS model is more than 5 ps from the block's own
  timing of the same path, which ``scripts/port_timing.tcl`` reports from
  the final layout and SPEF under the SDC that the model was written
  from. The ports are NoC read data, ``m_axi_arready``, ``m_axi_arvalid``,
  ``m_axi_araddr`` and write data, and the register port's write data,
  ``s_axil_awvalid``, read data and ``s_axil_rvalid``.

A setup arc of the model equals the data path from the port less the
capture clock's delay from ``clk`` plus the register's setup time, with
the SDC's derates and without uncertainty, which the SoC adds. A
clock-to-output arc is written without derates, because the SoC applies
its own, so the check scales it by the 5% late derate first. In run 8
the setup arcs agreed to 0.01 ps and the clock-to-output arcs to 0.8 ps.
No port path starts or ends at a macro, so no port arc rests on a
typical-only macro view.

2 Clocks and resets
===================

``clk`` enters at the southwest corner and must come from the SoC clock
generator with at most a ``BUFx8`` drive. ``ctrl_phase`` must be high in
the ``clk`` cycle just before each rising edge of the peripheral fabric
clock and reach the block within 500 ps of the ``clk`` edge, from the
same generator, so that the block's control clock stays in phase with the
fabric through every reset and after scan. The block's registers reach
their clock about 315 ps after the pin at SS and 190 ps at FF, and port
timing is closed against that mean arrival.

``rst_n`` must reset the adjacent NoC router port and ``ctrl_rst_n`` the
adjacent fabric port at the same time, because no transaction survives a
reset on either side. Both resets must stay low for at least their minimum
lengths (``doc/interface.rst`` section 6), and both must be held from
before ``test_mode`` rises until after it falls.

3 Physical
==========

The NoC ports sit on the north edge, the register port, interrupt, scan,
resets and ``ctrl_phase`` on the west edge. The block routes signals on
M1 to M7 and keeps every fifth M7 track, counted from the first M7 track
of the kit's grid, free for the SoC's sensor-interface routing. Its
supply comes from M8 and M9 straps under the SoC's VDD and VSS bump
arrays, each on a 50 um pitch and offset 25 um from the other, centred on
the block. The block's own static drop is 1.97% on VDD and 2.62% on VSS
of the 3% limit (run 7), which the SoC's share of the drop must allow for.

4 Software
==========

Software programs a frame as ``doc/interface.rst`` section 5 describes.
The output buffers must not overlap the input buffers. Frames of
incoherent motion may take up to about 29 core cycles a tile.
