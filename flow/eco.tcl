# ----------------------------------------------------------------------
# eco.tcl
# Last timing and clock slew repairs on the routed block
# ----------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(ROUTE_DIR)/hdr_recon.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/clock_cells.tcl
source flow/tech_rules.tcl
source flow/report.tcl
source $::env(TRUNK_HOOK)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set out   $::env(ROUTE_DIR)/eco
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $out

# ======================================================================
# Misses on extracted wires
# ======================================================================

extract_parasitics -for_timing -ext_model_file $rules

# Clock buffers are sized up where any pin they drive, register, gate or
# buffer, ends over 55 ps at the slow corner, 5 ps inside the limit.
set clock_slew_limit 55.0
set clock_sizes [concat $::clock_buffers $::clock_root_buffer]

proc slow_clock_drivers {limit sizes} {
    set network [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ BUF* || ref_name =~ ICG*" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend network $pin
            }
        }
    }
    set drivers {}
    foreach pin $network {
        if {[get_property $pin slew_max] <= $limit} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_property $driver instance]
            if {[get_property $cell ref_name] in [lrange $sizes 0 end-1]} {
                dict set drivers [get_full_name $cell] [get_property $cell ref_name]
            }
        }
    }
    return $drivers
}

set setup_worst [worst_slack max]
set hold_worst  [worst_slack min]
set drivers     [slow_clock_drivers $clock_slew_limit $clock_sizes]
with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
}
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slow clock drivers, %d limit misses" \
    $setup_worst $hold_worst [dict size $drivers] $limit_misses]

# ======================================================================
# Repair round
# ======================================================================

# Sign-off read a hold path at the fast corner 2 ps worse than this
# extraction (+1.5 ps here, -0.6 ps there, on an earlier layout of this
# netlist), so hold is repaired to 8 ps wherever it ends under 5 ps.
set hold_floor 5.0
if {$setup_worst < 0 || $hold_worst < $hold_floor || [dict size $drivers] > 0 || $limit_misses > 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    dict for {name master} $drivers {
        set next [lindex $clock_sizes [expr {[lsearch $clock_sizes $master] + 1}]]
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $next]
    }

    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 8
    repair_design -slew_margin 10 -cap_margin 10

    # Only new and resized cells move; the rest stay where routing put them.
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
        -output_drc        $out/drc.rpt \
        -droute_end_iter   64 \
        -verbose           1
    extract_parasitics -for_timing -ext_model_file $rules
}

# ======================================================================
# SLVT only where a path needs it
# ======================================================================

# Synthesis and repair pick SLVT cells by their own estimates, and most
# of them end with slack to spare. Each data cell goes back to its LVT
# twin, the one with the most slack through it first, unless the worst
# setup slack would fall under the margin. The clock tree keeps its SLVT
# buffers and gates. The twins share the footprint and pins, so no wire
# changes.
set vt_margin 30.0
set vt_tried  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [[ord::get_db] findMaster "[string range $master 0 end-2]L"]
    set slack ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            set slack ""
            break
        }
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack eq "" || $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {$twin ne "NULL" && $slack ne ""} {
        lappend vt_tried [list $inst $slack [$inst getMaster] $twin]
    }
}
set vt_tried [lsort -real -decreasing -index 1 $vt_tried]

# A batch that breaks the margin is taken back and tried again in halves.
proc swap_to_twins {batch margin} {
    foreach entry $batch {
        [lindex $entry 0] swapMaster [lindex $entry 3]
    }
    if {[worst_slack max] >= $margin} {
        return [llength $batch]
    }
    foreach entry $batch {
        [lindex $entry 0] swapMaster [lindex $entry 2]
    }
    if {[llength $batch] <= 8} {
        return 0
    }
    set half [expr {[llength $batch] / 2}]
    return [expr {[swap_to_twins [lrange $batch 0 [expr {$half - 1}]] $margin]
                  + [swap_to_twins [lrange $batch $half end] $margin]}]
}

set vt_swapped 0
for {set first 0} {$first < [llength $vt_tried]} {incr first 512} {
    incr vt_swapped [swap_to_twins [lrange $vt_tried $first [expr {$first + 511}]] $vt_margin]
}
puts [format "eco: %d of %d SLVT data cells back to LVT, setup %.1f ps, hold %.1f ps" \
    $vt_swapped [llength $vt_tried] [worst_slack max] [worst_slack min]]

stage_report eco $out

# ======================================================================
# Results
# ======================================================================

write_db $::env(ROUTE_DIR)/hdr_recon_eco.odb
