.. ======================================================================
.. integration.rst
.. Notes for integrating hdr_recon into the SoC
.. ======================================================================

##############################
hdr_recon integration notes
##############################

1 Views
=======

``make views`` writes the hand-off views of the final layout into
``build/views/``. The Liberty models were written with no port drivers,
so the SoC's constraints add its own drivers and loads.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Contents
   * - ``hdr_recon.lef``
     - abstract, 249.75 x 199.80 um, signal pins on M4 (west) and M5
       (north), supply pins on M8 and M9, obstructions
   * - ``hdr_recon_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one corner each
   * - ``hdr_recon.v``
     - final netlist with scan chains
   * - ``hdr_recon.spef``
     - parasitics of the final layout
   * - ``hdr_recon.sdc``
     - functional constraints as the flow last read them
   * - ``hdr_recon.def``, ``hdr_recon.gds``
     - layout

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
