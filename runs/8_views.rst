.. ======================================================================
.. 8_views.rst
.. Hand-off views of the final layout and their check
.. ======================================================================

Run 8: hand-off views and their check
=====================================

``make views`` now writes every hand-off view of the final layout of run 7
and checks them against each other. Before, it wrote the LEF and the three
Liberty models and copied the netlist, SPEF, DEF, GDS and the SDC that the
flow last wrote, which held the functional mode only, without its case
analysis on ``scan_en``. It now also writes the SDC of both modes from the
committed files, the pin order from the final DEF, and the rule script
with its compliance report, and ends with ``scripts/check_views.py``. The
step is stamped on the content of the final layout, its scripts and both
SDC files. It took 1 minute 22 to 1 minute 37 seconds on three cores:
70 seconds in the five sessions that write the models and constraints,
16 for the rule report and 9 for the check.

The check passed::

    LEF              65 ports   865 bits   29 in   36 out
    SS Liberty       65 ports   865 bits   29 in   36 out
    netlist          65 ports   865 bits   29 in   36 out
    pin order        65 ports   865 bits   29 in   36 out
    LEF SIZE 249.750 x 199.800 um, DEF die 249.750 x 199.800 um
    clk            west edge, 2.748 um from the south-west corner
    north          714 pins of 37 ports
    west           150 pins of 27 ports
    port               edge  arc             data    clock   setup     block     model    diff
    m_axi_rdata[0]     fall  setup         192.69   277.96   16.29    -68.98    -68.98   -0.00
    s_axil_wdata[0]    fall  setup         140.09   269.80   18.85   -110.86   -110.86   +0.00
    m_axi_arvalid      fall  clock-to-out                             638.39    638.79   +0.40
    s_axil_rdata[0]    rise  clock-to-out                             462.14    462.83   +0.68
    port paths that start or end at a macro: 0
    PASS views: 0 mismatches in ports, outline, pins and 20 port arcs

The block's figures come from one session at SS on the final layout and
SPEF, under the SDC that the SS model was written from. A setup arc of the
model is the data path from the port, less the capture clock's delay from
``clk``, plus the register's setup time. It carries the SDC's 5% derates
and no uncertainty, and all ten setup arcs equalled the block's figure to
the model's 0.01 ps. A clock-to-output arc is written without derates,
which the top applies, so the check scales it by 1.05 first. The ten
clock-to-output arcs then came within 0.4 to 0.8 ps, because the model's
load axis is interpolated between table points and derates do not scale
slews. The check allows 5 ps. The written SDC views gave the same worst
slack at SS as the committed files (setup +63.1 ps and hold +18.6 ps in
the functional mode), in sessions run by hand.

The check was seen to fail on two bad inputs, each a copy of the views
with one file changed. In the pin order, ``m_axi_rdata[0]`` was moved to
the west edge and the row of ``s_axil_bvalid`` was deleted. In the SS
model, the ``irq`` pin was removed and the falling setup arc of
``m_axi_rdata[0]`` was made 10 ps later::

    port s_axil_bvalid is in the LEF and not in the pin order
    pin m_axi_rdata[0] is M5 at 196.956 199.758 in the LEF and M4 at 0.042 150.000 in the pin order
    pin m_axi_rdata[0] is on the west edge, the plan puts it north
    FAIL views: 7 mismatches in ports, outline, pins and 20 port arcs

    port irq is in the LEF and not in the SS Liberty
    m_axi_rdata[0] fall setup: model -58.98 ps, block -68.98 ps
    FAIL views: 2 mismatches in ports, outline, pins and 20 port arcs

Through make, the pin order without ``s_axil_bvalid`` stopped the target
(``Error 1``) and make deleted ``views_check.txt``, so the next run checks
again.

The compliance report is carried as it stands: rule 1 still finds 197
clock trunk shapes below M6 beyond pin access, rules 2 and 3 none.

Reserved M7 tracks in the LEF
-----------------------------

The abstract LEF carried one M7 obstruction over the outline
(``RECT 0 0 249.632 199.8``), the reserved tracks included, so the SoC
could not route its sensor-interface wires over the block.
``write_abstract_lef`` has no option to leave tracks open, so
``scripts/open_reserved_tracks.py`` now replaces the M7 obstruction after
the SS session. It takes every fifth M7 track of the final DEF from the
first, as rule 3 does, and covers the outline on M7 except a channel over
each of them. The channel is the M7 pitch less the M7 spacing of the
kit's technology LEF wide, 0.032 um, which is the band that rule 3 keeps
free. The other layers keep their obstructions. The LEF before and after
is compared below.

.. list-table:: M7 in the abstract LEF
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M7 obstruction rectangles
     - 1
     - 781
   * - Reserved tracks under the obstruction
     - 781 of 781
     - 0 of 781
   * - Outline left open off the reserved tracks
     - 23.576 um2 (x = 249.632 to 249.750)
     - 0

The view check now also fails when the M7 obstruction overlaps the
0.032 um band of a reserved track, when any other part of the outline is
open on M7, or when the compliance report finds a block shape on a
reserved track. A LEF reader of the layout tool read the new LEF with 781
M7 obstructions over 44,906.6 of the outline's 49,900.1 um2, that is 781
channels of 0.032 x 199.8 um.

The views were written again for this from a copy of the final layout
that the flow wrote after run 7, whose compliance report is clean on all
three rules. A first attempt read ``build/final`` directly, and the flow
replaced the layout there during the step. The SS model then came from
one layout and the port timing from the next, 18 of the 20 port arcs
differed by 13 to 45 ps, and the check failed. From the copy the step
took 1 minute 52 seconds on three cores and the check passed::

    DEF M7 tracks 3902, from x 0.016 um at 0.064 um, reserved 781 (index 0 mod 5)
    LEF M7 obstruction 781 rectangles, reserved tracks under it 0 (band 0.032 um)
    outline off the reserved tracks left open 0.000 um2
    compliance report 0 block shapes on 781 reserved tracks
    m_axi_arvalid      rise  clock-to-out                                661.38    662.21   +0.83
    PASS views: 0 mismatches in ports, outline, pins, reserved tracks and 20 port arcs

The check was seen to fail on three bad inputs, each a copy of these
views with one file changed: the LEF as ``write_abstract_lef`` wrote it
in the same session, the new LEF with every channel widened to 0.064 um,
and a compliance report that counts three shapes on the reserved tracks::

    781 of 781 reserved M7 tracks lie under an obstruction, the first at x 0.016
    M7 is left open off the reserved tracks over 23.576 um2, the first at (249.632 0.000 249.750 199.800)
    FAIL views: 2 mismatches in ports, outline, pins, reserved tracks and 20 port arcs

    M7 is left open off the reserved tracks over 4990.205 um2, the first at (0.032 0.000 0.048 199.800)
    FAIL views: 1 mismatches in ports, outline, pins, reserved tracks and 20 port arcs

    the compliance report finds 3 block shapes on the reserved tracks, which the LEF leaves open
    FAIL views: 1 mismatches in ports, outline, pins, reserved tracks and 20 port arcs

Without the compliance report the check stopped with ``FAIL views: cannot
read the views``.

The spacing from the channels to the block was measured once by hand on
the same layout, with the DEF reader of ``scripts/check_tech_rules.py``.
Of the 75,507 block shapes on M7, 14,702 lie 0.032 um from a channel edge
on the neighbouring track, and none lies closer. The compliance report
and the view check do not measure this spacing.

Not checked: the hold and early clock-to-output arcs, the TT and FF models
against the block's timing, the other port bits, and the arcs of the two
resets, whose maximum-delay exceptions the models leave out. The GDS,
SPEF and DEF are copies of the flow's files and are not compared with the
other views. ``make views`` was run with the final files marked as not to
be remade (``make -o``), since other stages' scripts had changed in the
working tree. The minimum period of each model rests on the typical-only
macro views and is an estimate.
