# ----------------------------------------------------------------------
# clock_parasitics.tcl
# Parasitics of a layout without sign-off extraction
# ----------------------------------------------------------------------

source flow/libraries.tcl
read_def $::env(CHECK_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/tech_rules.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
file delete -force $::env(CHECK_SPEF)

# ======================================================================
# Routed layout: extraction
# ======================================================================

if {$routed > 0} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
    set source "extracted from the routed wires"

# ======================================================================
# Placed layout: global routing
# ======================================================================

} else {
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)
    set source "estimated from global routing"
}

# ======================================================================
# Result
# ======================================================================

if {![file exists $::env(CHECK_SPEF)]} {
    puts "clock parasitics: none written"
    exit 1
}
set channel [open $::env(CHECK_SPEF).source w]
puts $channel $source
close $channel
puts "clock parasitics: $source"
