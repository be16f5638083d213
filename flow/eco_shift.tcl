# ----------------------------------------------------------------------
# eco_shift.tcl
# Timing repair in scan shift and capture
# ----------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(ROUTE_DIR)/hdr_recon_eco.odb
set ::clock_tree_built 1

# The other stages repair against the functional constraints only, where
# the resets' path to their synchronizers is not checked for hold. In shift
# the tester moves the resets on the shift clock, and sign-off checks their
# removal there, so this pass repairs with the shift constraints. They also
# time the capture cycle (test_mode high, scan_en low) at the shift clock,
# where every control clock edge follows a core edge.
set ::env(FLOW_SDC) $::env(SHIFT_SDC)
source flow/settings.tcl
source flow/tech_rules.tcl
source flow/report.tcl
source $::env(TRUNK_HOOK)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Worst slack by corner, in ps
proc corner_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -corner $corner -group_path_count 1 -format slack_only -digits 1
            }
            set worst ""
            foreach line [split $text \n] {
                if {[llength $line] >= 2 && [string is double -strict [lindex $line end]]} {
                    set value [lindex $line end]
                    if {$worst eq "" || $value < $worst} {
                        set worst $value
                    }
                }
            }
            lappend figures "$corner $check $worst"
        }
    }
    return [join $figures ", "]
}

extract_parasitics -for_timing -ext_model_file $rules
set setup_worst [worst_slack max]
set hold_worst  [worst_slack min]
puts "eco shift: [corner_figures] ps"

# ======================================================================
# Repair round
# ======================================================================

set hold_floor 5.0
if {$setup_worst < 0 || $hold_worst < $hold_floor} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 8

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    global_route -end_incremental
    detailed_route \
        -output_drc        $::env(ROUTE_DIR)/eco/drc_shift.rpt \
        -droute_end_iter   64 \
        -verbose           1
    extract_parasitics -for_timing -ext_model_file $rules
    puts "eco shift: [corner_figures] ps after repair"
}

write_db $::env(ROUTE_DIR)/hdr_recon_eco.odb
