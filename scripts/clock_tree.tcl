# ----------------------------------------------------------------------
# clock_tree.tcl
# Clock insertion delay, skew and slew of one scenario
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   $::env(CHECK_CORNER)
set mode     $::env(CHECK_MODE)
set sdc      $::env(CHECK_SDC)
set spef     $::env(CHECK_SPEF)
set source   $::env(CHECK_PARASITICS)

# Insertion delay limit of each clock and the common skew limit, in ps
set latency_limit [dict create clk 350.0 clk_ctrl 420.0]
set skew_limit    80.0

# Macro clock pins of each clock: 13 SRAMs with one, 8 register files
# with a write and a read clock
set macro_pins [dict create clk 29 clk_ctrl 0]

foreach path [list $::env(CHECK_DEF) $sdc $spef] {
    if {![file readable $path]} {
        puts "FAIL clock tree $mode $corner: cannot read $path"
        exit 1
    }
}

# ======================================================================
# Views of the corner
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
}
# The macros have one typical view, which serves every corner.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# ======================================================================
# Layout, constraints and parasitics
# ======================================================================

read_def $::env(CHECK_DEF)
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ======================================================================
# Clock sinks
# ======================================================================

set faults 0
set rows {}
foreach clock {clk clk_ctrl} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        puts "FAIL clock tree $mode $corner: no clock $clock in [file tail $sdc]"
        exit 1
    }

    # Every sink here is clocked on the rising edge; a falling-edge one
    # would need the fall arrival less half a period, so it stops the check.
    set falling [all_registers -fall_clock $clock -clock_pins]
    if {[llength $falling]} {
        puts "FAIL clock tree $mode $corner: [llength $falling] falling-edge sinks of $clock are not measured"
        exit 1
    }
    set sinks [all_registers -rise_clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        puts "FAIL clock tree $mode $corner: $clock reaches no register"
        exit 1
    }

    # Macro clock pins, each behind its own gate, are sinks of the core
    # clock as well.
    set macro_sinks {}
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *]] {
        if {[get_property $pin is_clock]} {
            foreach domain [get_property $pin clocks] {
                if {[get_name $domain] eq $clock} {
                    lappend macro_sinks $pin
                }
            }
        }
    }
    if {[llength $macro_sinks] != [dict get $macro_pins $clock]} {
        puts "FAIL clock tree $mode $corner: $clock reaches [llength $macro_sinks] macro clock pins, [dict get $macro_pins $clock] expected"
        exit 1
    }
    set sinks [concat $sinks $macro_sinks]

    # Insertion delay is the late arrival from the clk port at the slow
    # derate; skew is the spread of those arrivals over the sinks, without
    # the early-late derate pair, which the timing sign-off already takes.
    set latest   ""
    set earliest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
            puts "FAIL clock tree $mode $corner: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
    }
    set insertion [lindex $latest 0]
    set skew      [expr {$insertion - [lindex $earliest 0]}]
    set limit     [dict get $latency_limit $clock]
    set verdict   [expr {$insertion <= $limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr faults
    }
    lappend rows [list $clock [llength $sinks] $insertion $limit $skew $verdict \
                      [lindex $latest 1] [lindex $earliest 1] [llength $macro_sinks]]
}

# ======================================================================
# Clock slew
# ======================================================================

# Measured only where the mode's constraints limit the slew on clock
# paths. The limit is taken from the SDC text, since the timer keeps no
# separate record of it.
set sdc_text [read [set channel [open $sdc]]]
close $channel
set slew_limit ""
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
        foreach word [lrange [split [string trim $line]] 1 end] {
            if {[string is double -strict $word]} {
                set slew_limit $word
                break
            }
        }
        if {$slew_limit eq ""} {
            puts "FAIL clock tree $mode $corner: no value in: $line"
            exit 1
        }
    }
}
set slew_row ""
if {$slew_limit ne ""} {
    set worst ""
    set count 0
    foreach net [sta::find_all_clk_nets] {
        foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                puts "FAIL clock tree $mode $corner: no slew at [get_full_name $pin]"
                exit 1
            }
            incr count
            if {$worst eq "" || $slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
        }
    }
    if {$count == 0} {
        puts "FAIL clock tree $mode $corner: no clock network pin found"
        exit 1
    }
    set verdict [expr {[lindex $worst 0] <= $slew_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr faults
    }
    set slew_row [list $count [lindex $worst 0] $slew_limit $verdict [lindex $worst 1]]
}

# ======================================================================
# Table
# ======================================================================

puts "clock tree $mode $corner, parasitics $source"
puts [format "  %-9s %7s %10s %7s %8s %7s  %s" clock sinks insertion limit skew limit result]
foreach row $rows {
    lassign $row clock sinks insertion limit skew verdict latest earliest macros
    puts [format "  %-9s %7d %10.1f %7.0f %8.1f %7.0f  %s" $clock $sinks $insertion $limit $skew $skew_limit $verdict]
    puts "            of them $macros macro clock pins"
    puts "            latest $latest"
    puts "            earliest $earliest"
}
if {$slew_row ne ""} {
    lassign $slew_row count slew limit verdict pin
    puts [format "  %-9s %7d %10.1f %7.0f %8s %7s  %s" "slew" $count $slew $limit "" "" $verdict]
    puts "            worst $pin"
} else {
    puts "  slew      not limited by [file tail $sdc] (no set_max_transition -clock_path)"
}

set figures {}
foreach row $rows {
    lappend figures [format "%s %.0f/%.0f ps skew %.0f" [lindex $row 0] [lindex $row 2] [lindex $row 3] [lindex $row 4]]
}
if {$slew_row ne ""} {
    lappend figures [format "slew %.0f/%s ps" [lindex $slew_row 1] [lindex $slew_row 2]]
}
puts "[expr {$faults ? "FAIL" : "PASS"}] clock tree $mode $corner: [join $figures {, }] ($source)"
exit [expr {$faults ? 1 : 0}]
