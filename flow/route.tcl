# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing with repair between
# ----------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(CTS_DIR)/hdr_recon.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/tech_rules.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set out   $::env(ROUTE_DIR)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ======================================================================
# Macro pin access
# ======================================================================

# The macros' M4 pins are 24 nm squares on their edge. Where an M5 track
# crosses such a pin, the router drops a via into it whose M4 landing
# reaches the macro's own supply bars, and the spacing fails. An M5
# blockage over that track along the pin edge leaves those pins the plain
# M4 approach that the other macros get.
set m5        [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_first  [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_first}]
set m5_half   [expr {[$m5 getWidth] / 2}]
set blocked   0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set box [$iterm getBBox]
        set track [expr {$m5_first + $m5_pitch * int(ceil(double([$box xMin] - $m5_first) / $m5_pitch))}]
        if {$track <= [$box xMax]} {
            dict lappend columns $track [$box yMin] [$box yMax]
        }
    }
    dict for {track ys} $columns {
        odb::dbObstruction_create $block $m5 \
            [expr {$track - $m5_half}] [expr {[tcl::mathfunc::min {*}$ys] - 100}] \
            [expr {$track + $m5_half}] [expr {[tcl::mathfunc::max {*}$ys] + 100}]
        incr blocked
    }
}
puts "route: $blocked macro pin edges kept free of M5 vias"

# ======================================================================
# Global route
# ======================================================================

# Clock trunks that drive only clock gates and buffers (tech_rules.tcl)
source $::env(TRUNK_HOOK)

# Wires from the estimator cross the vector row on M6 to reach the
# macros' pin channels, and those tracks overflowed at any cut. M6 and M7
# keep their whole capacity, as they carry little else but clock trunks.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

global_route \
    -guide_file             $out/hdr_recon.guide \
    -congestion_report_file $out/congestion.rpt \
    -congestion_iterations  100 \
    -verbose

estimate_parasitics -global_routing
file mkdir $out/groute
stage_report groute $out/groute

# ======================================================================
# Repair on global routes
# ======================================================================

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3

# Hold buffers can land on slow nets, and extraction reads slews a few ps
# above the global-route estimate, so slew is repaired again with margin.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
file mkdir $out/repair
stage_report repair $out/repair
write_db $out/hdr_recon_groute.odb

# ======================================================================
# Antennas
# ======================================================================

# The kit's LEF has no antenna rules, so this only confirms a clean count.
check_antennas -report_file $out/antenna.rpt

# ======================================================================
# REVISION tie nets
# ======================================================================

# A metal-only REVISION bump must stay within M1 to M4 and V1 to V3, and
# it removes the wire of every tie net whose bit changes. The four tie
# nets of hdr_revision are therefore held to M2 and M3 by the router's
# hook. They carry constants, so the range is set after repair and only
# the detailed route sees it.
set tie_nets {}
foreach inst [$block getInsts] {
    if {[string first u_regs.u_revision. [$inst getName]] != 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend tie_nets [[$iterm getNet] getName]
        }
    }
}
if {[llength $tie_nets] != 4} {
    error "route: [llength $tie_nets] REVISION tie nets, expected 4"
}
set tie_layers M2-M3
source $::env(TIE_HOOK)

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
    -output_drc          $out/drc.rpt \
    -droute_end_iter     64 \
    -droute_time_limit   3600 \
    -verbose             1

# ======================================================================
# Results
# ======================================================================

# Written ahead of extraction, which drops the router's patches.

write_db  $out/hdr_recon.odb
write_def $out/hdr_recon.def

# ======================================================================
# Timing on extracted wires
# ======================================================================

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
stage_report route $out
