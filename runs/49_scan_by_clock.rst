.. ======================================================================
.. 49_scan_by_clock.rst
.. Scan chains stitched by clock net in the slot
.. ======================================================================

Run 49: scan chains stitched by clock net
=========================================

Run 48 put 13,907 of the slot's 16,709 hold buffers on scan inputs, nearly
all on links between flops of two clock gates. The chains still take
horizontal bands of equal length and run east, then back west, but each
half band is now cut into windows of 10 um along its run, and inside a
window the flops follow one another by clock net, the net that ended the
window before first (``flow/scan_stitch.tcl``, ``scan_order = "clock"``
in the slot's settings; the base outline keeps ``location``). Chain
lengths stay 1,335 to 1,336 flops. Everything else was as in run 48
(commit 1d2a100, ``make OUTLINE=slot gds``).

1 Result
--------

.. list-table:: Final layouts, run 48 against run 49
   :header-rows: 1

   * - Figure
     - Run 48
     - Run 49
   * - Scan links inside one clock gate
     - 9,239
     - 18,280 (run 50's layout)
   * - Hold buffers
     - 16,709 (1,013.8 um2)
     - 5,977 (372.7 um2)
   * - Hold buffers on scan inputs
     - 13,907
     - 3,438
   * - Resized synthesis cells
     - 3,480 (737.5 um2)
     - 2,686 (464.0 um2)
   * - Cells without taps
     - 97,689
     - 86,116
   * - Cell area without taps
     - 15,213.4 um2
     - 14,512.4 um2
   * - Setup at SS, 1 GHz (flow)
     - -10.7 ps
     - +30.0 ps
   * - Hold at FF (flow)
     - +11.8 ps
     - +11.0 ps
   * - Global-route wire
     - 954.0 mm
     - 945.3 mm

The shorter run of the chain inside a window costs no wire: global
routing read 9 mm less, since 10,700 fewer hold buffers stand in the
way. The functional setup miss of run 48 went with them: the shift-mode
hold round, which had slowed the ``m_axi_wready`` input to fix a
shift-mode hold miss, left functional setup at +30.0 ps this time.

Both area bounds of the slot are met from here on: 86,116 cells against
93,344, and 14,512 um2 against 14,916.

2 Unchecked
-----------

The stitch order was judged by the flow's own timing and the area table.
The chains were flushed only later, by the own scan check of the sign-off
run (run 51).
