.. ======================================================================
.. README.rst
.. Run table of hdr_recon
.. ======================================================================

####
Runs
####

Each row is a run that decided something. Slack is at SS for setup and
the worse of SS and FF for hold, in ps. Overflow counts global-route gcell
edges, DRC counts markers beyond a stock block's (sign-off) or router
violations on signal nets (flow), and area is the standard-cell and macro
area in um2. The records beside this file give cause, fix and figures.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Placement, first floorplan
     - detailed placement
     - +40
     - 0
     - +3.6 (ideal clocks)
     -
     -
     - 24,730 (synthesis)
     - none; figures in ``doc/plan.rst`` section 11
   * - 1 macro clock pins
     - clock tree
     - +69.4
     - 0
     - -0.2
     -
     -
     -
     - ``1_cts.rst``
   * - 2 window macro pin access
     - detailed route
     - +83.9
     - 0
     - +3.2
     - 12
     - 484 -> 0
     - 27,902
     - ``2_route.rst``
   * - 3 clock slew
     - GDS
     - +83.9
     - 0
     - +3.2
     - 12
     - 0
     - 27,902
     - ``3_cts.rst``
   * - 4 port buffers, M6 capacity
     - GDS
     - +59.7
     - 0
     - +9.1
     - 0
     - 0
     - 27,909
     - ``4_route.rst``
   * - 5 first whole sign-off
     - sign-off
     - +97
     - 0
     - +4.4
     - 12
     - 6,566 (grid)
     - 27,679
     - ``5_signoff.rst``
   * - 6 frozen outline, reworked grid
     - sign-off
     - +71.6
     - 0
     - +6.0
     - 0
     - 0
     - 27,688
     - ``6_signoff.rst``
   * - 7 slew margin, final
     - sign-off
     - +70.3
     - 0
     - +7.8
     - 0
     - 0
     - 27,689
     - ``7_signoff.rst``
   * - 8 hand-off views of run 7
     - views
     - +70.3
     - 0
     - +7.8
     - 0
     - 0
     - 27,689
     - ``8_views.rst``
   * - 9 trunk nets on M6 and M7
     - GDS
     - +58.7
     - 0
     - +7.7
     - 2
     - 0
     - 28,240
     - ``9_trunk_layers.rst``
   * - 10 LVT clock gates of four times the drive
     - GDS
     - +117.9
     - 0
     - +8.0
     - 1
     - 0
     - 28,360
     - ``10_clock_gates.rst``
   * - 11 incoherent tile rate (bench)
     - bench
     -
     -
     -
     -
     -
     -
     - ``11_throughput.rst``
   * - 12 release 1.0 candidate
     - sign-off
     - +85.3
     - 0
     - +10.7
     - 1
     - 0
     - 28,528
     - ``12_signoff.rst``
   * - 13 release 1.0, clean checkout
     - sign-off and release bars
     - +85.3
     - 0
     - +10.7
     - 1
     - 0
     - 28,528
     - ``13_release.rst``
   * - 14 tile-rate measure, worst-case frame (bench)
     - bench
     -
     -
     -
     -
     -
     -
     - ``14_measurement.rst``
   * - 15 proof of the registers left to random cycles
     - equivalence
     -
     -
     -
     -
     -
     -
     - ``15_equivalence.rst``
   * - 16 capture cycle timed in the shift mode
     - sign-off timing and crossings
     - +85.3
     - 0
     - +10.7
     -
     -
     - 28,528
     - ``16_capture.rst``
   * - 17 two tile rows a pass (bench)
     - bench
     -
     -
     -
     -
     -
     -
     - ``17_pass_order.rst``
   * - 18 release 1.1 candidate, whole sign-off
     - sign-off
     - +77.5
     - 0
     - +8.9
     - 1
     - 0
     - 29,652
     - ``18_signoff.rst``
   * - 19 release 1.1, clean checkout
     - sign-off and own checks
     - +77.5
     - 0
     - +8.9
     - 1
     - 0
     - 29,652
     - ``19_release.rst``
   * - 20 clock tree in SLVT, whole sign-off
     - sign-off and own checks
     - +60.2
     - 0
     - +9.5
     - 1
     - 0
     - 29,447
     - ``20_clock_tree.rst``
   * - 21 release 1.1, clean checkout and release bars
     - sign-off and own checks
     - +60.2
     - 0
     - +9.5
     - 1
     - 0
     - 29,447
     - ``21_release.rst``
   * - 22 NoC round trip and return order, before and after the raw-burst fix (bench)
     - bench
     -
     -
     -
     -
     -
     -
     - ``22_noc_tolerance.rst``
   * - 23 product-size frames in ``reset_core``, the whole 960 x 540 frame, mutant draws (bench)
     - bench
     -
     -
     -
     -
     -
     -
     - ``23_product_frame.rst``
   * - 24 release 1.2 layout: spare cells and the four-beat raw skid, whole sign-off
     - sign-off and own checks
     - +71.0
     - 0
     - +9.6
     - 2
     - 0
     - 29,854
     - ``24_release12_layout.rst``
   * - 25 metal-only trial on the release 1.2 layout (three spares, not released)
     - metal-only change, sign-off groups and own checks
     - +71.0
     - 0
     - +9.6
     -
     - 0
     - 29,854
     - ``25_eco_trial.rst``
   * - 26 release 1.2 (55763c8), clean checkout and release bars
     - sign-off and own checks
     - +71.0
     - 0
     - +9.6
     - 2
     - 0
     - 29,854
     - ``26_release.rst``
   * - 27 DRC draws on the release 1.2 layout
     - sign-off DRC
     -
     -
     -
     -
     - 0
     -
     - ``27_drc_draws.rst``
   * - 28 mutant draws on the release 1.3 RTL, seeds 1 to 4 before and after new tests
     - sign-off mutants
     -
     -
     -
     -
     -
     -
     - ``28_mutant_draws.rst``
   * - 29 release 1.2 base rebuilt from a clean export, digest with the metal layers
     - GDS and metal-only digest check
     - +71.0
     - 0
     - +9.6
     - 2
     - 0
     - 29,854
     - ``29_base_rebuild.rst``
   * - 30 metal revision 1 on the release 1.2 layout (28 spares, 52 nets)
     - metal-only change, sign-off, own checks and views
     - +71.0
     - 0
     - +9.6
     -
     - run 31
     - 29,854
     - ``30_metal_revision1.rst``
   * - 31 DRC draws over the windows that metal revision 1 crosses
     - sign-off DRC
     -
     -
     -
     -
     - 0
     -
     - ``31_drc_changed_windows.rst``
   * - 32 release 1.3 (3483c28), clean export and release bars
     - sign-off and own checks of both configurations
     - +71.0
     - 0
     - +9.6
     - 2
     - 0
     - 29,854
     - ``32_release13.rst``
   * - 33 release 1.3 (3483c28), make signoff from an empty build/
     - sign-off and own checks of both configurations
     - +71.0
     - 0
     - +9.6
     - 2
     - 0
     - 29,854
     - ``33_make_signoff13.rst``
   * - 34 power by unit and kind and macro duty of release 1.3
     - power table and RTL duty
     -
     -
     -
     -
     -
     -
     - ``34_power_analysis.rst``
   * - 35 macro clock gates, quiet vector write data, gated fetch walkers
     - GDS and sign-off power of each
     - +67.5
     - 0
     - +10.2
     -
     -
     -
     - ``35_power_levers.rst``
   * - 36 release 1.4 layout with release 1.3's pins, recorded
     - sign-off, own checks and views
     - +70.8
     - 0
     - +7.2
     - 1
     - 0
     - 29,609
     - ``36_release14_layout.rst``
   * - 37 metal-only trial on the release 1.4 layout, REVISION 2
     - metal-only change, frozen and equivalence checks
     -
     -
     -
     -
     -
     -
     - ``37_eco_trial14.rst``
   * - 38 mutant draws on the release 1.4 RTL, default and seeds 1 to 4
     - sign-off mutants and proofs
     -
     -
     -
     -
     -
     -
     - ``38_mutant_draws14.rst``
   * - 39 DRC draws on the release 1.4 layout, default and seeds 1 to 8
     - sign-off DRC
     -
     -
     -
     -
     - 0
     -
     - ``39_drc_draws14.rst``
   * - 40 release 1.4 (288e7a5), clean clone, make signoff and release bars
     - sign-off, own checks and views
     - +70.8
     - 0
     - +7.2
     - 1
     - 0
     - 29,609
     - ``40_release14.rst``
   * - 41 release 1.4 layout timed at 1 GHz, failing endpoints by class
     - sign-off timing at 1 GHz
     - -51.2
     - -2,391
     - +7.2
     - 1
     -
     - 29,609
     - ``41_baseline_1g.rst``
   * - 42 first 1 GHz layout, the flow at 1 GHz from synthesis on
     - sign-off at 1 GHz
     - +65.1
     - 0
     - +6.9
     - 3
     - 0
     - 29,804
     - ``42_first_1g_layout.rst``
   * - 43 release 1.5 layout: SLVT recovery, REVISION tie nets on M2 and M3, both grades recorded
     - sign-off timing, layout and power at both grades
     - +33.1 (1 GHz), +155.1 (891 MHz)
     - 0
     - +7.8
     - 3
     - run 47
     - 29,803
     - ``43_release15_layout.rst``
   * - 44 metal-only REVISION trial on the release 1.5 layout, not released
     - metal-only stage, frozen and equivalence
     -
     -
     -
     -
     -
     -
     - ``44_revision_trial15.rst``
   * - 45 DRC draws on the release 1.5 layout, default and seeds 1 to 14
     - sign-off DRC
     -
     -
     -
     -
     - 0
     -
     - ``45_drc_draws15.rst``
   * - 46 every macro clock pin checked in the unit testbenches (bench)
     - unit benches and ``make mutant-unit``
     -
     -
     -
     -
     -
     -
     - ``46_macro_clock_benches.rst``
   * - 47 release 1.5 (aa0204e), clean clone, make signoff and release bars at both grades
     - sign-off at both grades, own checks and views
     - +33.1 (1 GHz), +155.1 (891 MHz)
     - 0
     - +7.8
     - 3
     - 0
     - 29,803
     - ``47_release15.rst``
   * - 48 release 1.5's netlist in the slot with release 1.5's floorplan rules; base outline rebuilt byte for byte
     - GDS (flow, 1 GHz)
     - -10.7
     - -10.7
     - +11.8
     - 0
     -
     - 30,101
     - ``48_slot_baseline.rst``
   * - 49 scan chains stitched by clock net in the slot
     - GDS (flow, 1 GHz)
     - +30.0
     - 0
     - +11.0
     -
     -
     - 29,400
     - ``49_scan_by_clock.rst``
   * - 50 slot floorplan and planned spare clocks, three trials (C kept)
     - GDS (flow, 1 GHz)
     - +30.2
     - 0
     - +8.3
     -
     -
     - 29,545
     - ``50_slot_floorplan.rst``
   * - 51 release 1.6 layout in the slot (run 50 C), make signoff at both grades with --record, 891 MHz run again after an out-of-memory stop
     - sign-off at both grades, own checks and views
     - +27.9 (1 GHz), +149.9 (891 MHz)
     - 0
     - +9.1
     -
     - 0
     - 29,545
     - ``51_slot_signoff.rst``
   * - 52 metal-only REVISION trial on the slot's layout, not released
     - metal-only stage, frozen and equivalence
     -
     -
     -
     -
     -
     -
     - ``52_revision_trial16.rst``
   * - 53 DRC draws on the slot's layout: default and seeds 1 to 12
     - sign-off DRC
     -
     -
     -
     -
     - 0 (323 of 456 windows)
     -
     - ``53_drc_draws16.rst``
   * - 54 release 1.6 (e87190d), clean clone, make signoff and release bars at both grades, release 1.5 rebuilt to its digest
     - sign-off at both grades, own checks and views
     - +27.9 (1 GHz), +149.9 (891 MHz)
     - 0
     - +9.1
     -
     - 0
     - 29,545
     - ``54_release16.rst``
   * - 55 four RTL faults of release 1.6: tests and crossing entries on release 1.6's and release 1.7's RTL
     - unit benches, crossings on the placed netlist
     -
     -
     -
     -
     -
     -
     - ``55_reset_faults.rst``
   * - 56 release 1.7 layout in the slot, make signoff at both grades with --record
     - sign-off at both grades, own checks and views
     - +25.7 (1 GHz), +147.7 (891 MHz)
     - 0
     - +3.2
     -
     - 0
     - 29,356
     - ``56_release17_signoff.rst``
   * - 57 release 1.7 (88d8e7d), clean clone, make signoff and release bars at both grades
     - sign-off at both grades, own checks and views
     - +25.7 (1 GHz), +147.7 (891 MHz)
     - 0
     - +3.2
     -
     - 0
     - 29,356
     - ``57_release17.rst``
