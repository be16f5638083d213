# ----------------------------------------------------------------------
# congestion.tcl
# Global route of the placed layout for its overflow
# ----------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(PLACE_DIR)/hdr_recon.odb
source flow/settings.tcl
source flow/tech_rules.tcl
set_thread_count $::env(THREADS)

set out   $::env(PROBE_DIR)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
file mkdir $out

# ======================================================================
# Macro pin access
# ======================================================================

# The same M5 blockage along the macro pin edges as the routing stage
set m5        [$tech findLayer M5]
set m5_tracks [[$block findTrackGrid $m5] getGridX]
set m5_first  [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_first}]
set m5_half   [expr {[$m5 getWidth] / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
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
    }
}

# ======================================================================
# Global route
# ======================================================================

# Before the tree the clock nets reach registers directly, so there are
# no trunks for the router's hook to hold.
set trunks [trunk_nets]
puts "congestion: [llength $trunks] clock trunk nets"
if {[llength $trunks]} {
    source $::env(TRUNK_HOOK)
}

set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# The route is kept with its overflow, which is what this run measures.
# A report after every round shows where overflow stood before the
# router cleared it; the final one is written only if some remains.
global_route \
    -congestion_report_file     $out/congestion.rpt \
    -congestion_report_iter_step 1 \
    -congestion_iterations      100 \
    -allow_congestion \
    -verbose
