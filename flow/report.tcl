# ----------------------------------------------------------------------
# report.tcl
# Timing, clock and area summary of a back-end stage
# ----------------------------------------------------------------------

proc worst_slack {delay} {
    with_output_to_variable text {
        report_worst_slack -$delay -digits 3
    }
    return [lindex $text end]
}

# Mean of early and late arrival at each rising-edge register clock pin,
# macros left out, as the port budgets count it.
proc register_arrivals {clock corner} {
    set found {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text {
            report_arrival -scene $corner -digits 3 $pin
        }
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Insertion delay, spread, port registers against the mean, and the
# worst slew anywhere on the clock network
proc clock_figures {file} {
    set port_registers {}
    foreach pin [get_pins -of_objects [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] -filter "name == CLK"] {
        lappend port_registers [get_full_name $pin]
    }
    foreach pin [get_pins -of_objects [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] -filter "name == CLK"] {
        lappend port_registers [get_full_name $pin]
    }

    set out [open $file w]
    puts $out [format "%-9s %-5s %6s %8s %8s %8s %8s %10s" clock corner regs mean_ps min_ps max_ps spread port_worst]
    foreach clock {clk clk_ctrl} {
        foreach corner {slow fast} {
            set arrivals [register_arrivals $clock $corner]
            set values   [dict values $arrivals]
            set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set worst    0.0
            foreach pin $port_registers {
                if {[dict exists $arrivals $pin]} {
                    set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
                }
            }
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $out [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $corner [llength $values] \
                $mean $low $high [expr {$high - $low}] $worst]
        }
    }

    set network [all_registers -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ BUF* || ref_name =~ ICG* || ref_name =~ fake*" *] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                lappend network $pin
            }
        }
    }
    set slew_worst 0.0
    set slew_pin   ""
    foreach pin $network {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin   [get_full_name $pin]
        }
    }
    puts $out [format "worst clock slew %.1f ps at %s (slowest corner loaded)" $slew_worst $slew_pin]
    close $out
}

# Worst pin slack of a set, over the loaded corners
proc worst_pin_slack {pins property} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && [string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "-"
    }
    return [format %.1f $worst]
}

# Paths of the gated macros: the enable of the gate on each clock pin,
# the macro's inputs and what its outputs launch
proc macro_paths {file} {
    set out [open $file w]
    puts $out [format "%-48s %-5s %-10s %12s %9s %9s %9s" macro pin gate enable_setup in_setup out_setup in_hold]
    foreach cell [get_cells -filter "ref_name =~ fake*" *] {
        set inputs  {}
        set outputs {}
        set clocks  {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                lappend clocks $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        foreach clock $clocks {
            set gate "-"
            set enable "-"
            set pin $clock
            for {set level 0} {$level < 8 && $gate eq "-"} {incr level} {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
                if {[llength $driver] != 1} {
                    break
                }
                set inst [get_property $driver instance]
                if {[string match ICG* [get_property $inst ref_name]]} {
                    set gate   [lindex [split [get_full_name $inst] .] end-1]
                    set enable [worst_pin_slack [get_pins -of_objects $inst -filter "name == ENA"] slack_max]
                }
                set pin [get_pins -of_objects $inst -filter "direction == input"]
                if {[llength $pin] != 1} {
                    break
                }
            }
            puts $out [format "%-48s %-5s %-10s %12s %9s %9s %9s" [get_full_name $cell] [get_property $clock name] \
                $gate $enable [worst_pin_slack $inputs slack_max] \
                [worst_pin_slack $outputs slack_max] [worst_pin_slack $inputs slack_min]]
        }
    }
    close $out
}

proc stage_report {stage dir} {
    set report $dir/timing.rpt
    set block  [ord::get_db_block]

    # Slack by corner
    set summary [open $dir/summary.txt w]
    puts $summary "stage $stage"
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
            puts $summary [format "%-6s %-6s worst %s ps" $corner $check $worst]
        }
    }
    with_output_to_variable text {
        report_tns -max -digits 1
        report_tns -min -digits 1
    }
    puts $summary $text

    # Cells and area
    set cells 0
    set fill  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
            incr fill
            continue
        }
        incr cells
    }
    puts $summary "cells $cells (taps and fill $fill)"
    with_output_to_variable text {
        report_design_area
    }
    puts $summary $text
    close $summary

    # Paths
    report_worst_slack -max -digits 1 > $report
    report_worst_slack -min -digits 1 >> $report
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $report
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
            -digits 1 >> $report
    }
    report_check_types -violators > $dir/limits.rpt

    # Clocks
    set clocks $dir/clock.rpt
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 >> $clocks
        report_clock_skew -setup -corner $corner -digits 1 >> $clocks
        report_clock_skew -hold -corner $corner -digits 1 >> $clocks
    }

    # Macro clock pins, early and late arrival
    set macros [open $dir/macro_clock.txt w]
    foreach corner {slow fast} {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"] {
            with_output_to_variable text {
                report_arrival -scene $corner -digits 1 $pin
            }
            set at [string first "(clk ^) r " $text]
            if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
                puts $macros [format "%-6s %-55s %7.1f %7.1f" $corner [get_full_name $pin] $early $late]
            }
        }
    }
    close $macros
    macro_paths $dir/macro_paths.txt

    clock_figures $dir/clock_figures.txt
    puts [exec cat $dir/summary.txt]
    puts [exec cat $dir/clock_figures.txt]
}
