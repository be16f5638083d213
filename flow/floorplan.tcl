# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, taps and power grid
# ----------------------------------------------------------------------

source flow/libraries.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design hdr_recon

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

# ======================================================================
# Outline
# ======================================================================

# The outline is the one that flow/outlines/$OUTLINE.toml gives. The base
# outline was frozen at RTL freeze (doc/plan.rst section 16): 249.75 x
# 199.80 um, 1.25 times as wide as high, chosen when the synthesized cells
# and macros filled 52% of the core. The slot is the SoC's smaller one
# (doc/plan.rst section 19). Heights are multiples of 1.08 um and widths
# of 1.35 um, so the rows and the site grid fill the core. The netlist's
# utilization of the core is measured below against the outline's guard.
source flow/outline.tcl
set die_width   $::outline(die_width_um)
set die_height  $::outline(die_height_um)
set start_limit [expr {$::outline(start_utilization_max_pct) / 100.0}]
set margin      2.16
set grid        2.16
set step        1.08

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
set start_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$start_utilization > $start_limit} {
    error [format "floorplan: the netlist fills %.1f%% of the %s core, over %s%%" \
        [expr {100.0 * $start_utilization}] $::outline(outline) $::outline(start_utilization_max_pct)]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.2f x %.2f um, %.1f%% of the core" \
    $cell_area $macro_area $die_width $die_height [expr {100.0 * $start_utilization}]]

# ======================================================================
# Macro groups
# ======================================================================

set window {}
set vector {}
set cache  {}
set merge  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    switch -glob -- $master/$name {
        fakeregfile_128x64/* { lappend window $name }
        fakeram_256x128/*    { lappend vector $name }
        fakeram_256x64/u_comp* { lappend cache $name }
        fakeram_256x64/u_merge* { lappend merge $name }
        fakeram* { error "floorplan: macro $name of $master belongs to no group" }
    }
}
foreach {group count} {window 8 vector 5 cache 4 merge 4} {
    set $group [lsort -dictionary [set $group]]
    if {[llength [set $group]] != $count} {
        error "floorplan: $count $group macros expected, [llength [set $group]] found"
    }
}

# ======================================================================
# Macro placement
# ======================================================================

# Every macro has its pins on the west edge (R0); MY turns them east.
# Macros stand in facing pairs whose pins share one channel of standard
# cells, which takes the hold buffers of both pin edges, and pairs abut
# back to back.
set placed {}
proc place_group {names x y orients step_x step_y} {
    upvar placed placed
    foreach name $names orient $orients {
        set width  [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / 1000.0}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        lappend placed [list $name $x $y $orient]
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

# NoC north band above the buffer row, under the NoC pins
set north_band $::outline(north_band_um)

# Buffer row: cache pairs at the centre, merge pairs to the east
set buffer_width   16.72
set buffer_height  42.0
set buffer_channel $::outline(buffer_channel_um)
set buffer_pair    [expr {2 * $buffer_width + $buffer_channel}]
set buffer_y [expr {$grid * floor(($core_y1 - $north_band - $buffer_height) / $grid)}]
set buffer_x [expr {$core_x1 - $::outline(buffer_east_um) - 4 * $buffer_pair}]
foreach {west east} [concat $cache $merge] {
    place_macro -macro_name $west -location [list $buffer_x $buffer_y] -orientation MY -exact
    place_macro -macro_name $east -location [list [expr {$buffer_x + $buffer_width + $buffer_channel}] $buffer_y] -orientation R0 -exact
    set buffer_x [expr {$buffer_x + $buffer_pair}]
}

# Vector row along the south edge: one macro facing the estimator's
# control to its west, then two facing pairs, flush with the east edge
set vector_width   16.72
set vector_height  84.0
set vector_channel $::outline(vector_channel_um)
set vector_pair    [expr {2 * $vector_width + $vector_channel}]
set vector_x [expr {$core_x1 - $::outline(vector_east_um) - $vector_width - 2 * $vector_pair}]
set vector_row_x $vector_x
place_macro -macro_name [lindex $vector 0] -location [list $vector_x $core_y0] -orientation R0 -exact
set vector_x [expr {$vector_x + $vector_width}]
foreach {west east} [lrange $vector 1 end] {
    place_macro -macro_name $west -location [list $vector_x $core_y0] -orientation MY -exact
    place_macro -macro_name $east -location [list [expr {$vector_x + $vector_width + $vector_channel}] $core_y0] -orientation R0 -exact
    set vector_x [expr {$vector_x + $vector_pair}]
}

# Window cluster, centre-west: two facing pairs of columns, two macros
# high, with the select and SAD lanes in their channels. The south-west
# corner below it is kept for the clock gate and reset synchronizers.
set window_width   8.36
set window_height  33.6
set window_channel $::outline(window_channel_um)
set window_pair    [expr {2 * $window_width + $window_channel}]
set window_x  [expr {$core_x0 + $::outline(window_west_um)}]
set window_y  [expr {$grid * ceil(($core_y0 + $::outline(window_south_um)) / $grid)}]
foreach {west_low west_high east_low east_high} $window {
    place_macro -macro_name $west_low  -location [list $window_x $window_y] -orientation MY -exact
    place_macro -macro_name $west_high -location [list $window_x [expr {$window_y + $window_height}]] -orientation MY -exact
    set east_x [expr {$window_x + $window_width + $window_channel}]
    place_macro -macro_name $east_low  -location [list $east_x $window_y] -orientation R0 -exact
    place_macro -macro_name $east_high -location [list $east_x [expr {$window_y + $window_height}]] -orientation R0 -exact
    set window_x [expr {$window_x + $window_pair}]
}

# Groups must not meet: the window cluster stays west of the vector row
# and below the buffer row.
if {$window_x > $vector_row_x || $window_y + 2 * $window_height > $buffer_y} {
    error "floorplan: the core is too small for the macro plan"
}
if {$core_x1 - 4 * $buffer_pair < $core_x0 || $vector_height > $buffer_y - $core_y0} {
    error "floorplan: the core is too small for the macro plan"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ======================================================================
# Technology rules
# ======================================================================

source flow/tech_rules.tcl

# ======================================================================
# Taps and rows
# ======================================================================

tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# ======================================================================
# Power grid
# ======================================================================

source flow/pdn.tcl

# ======================================================================
# Pins
# ======================================================================

# Every signal pin stands where release 1.3 put it. The places were found
# once by the pin placer (NoC ports north; register port, interrupt, scan,
# resets and ctrl_phase west; the clock at the south-west corner) and are
# read from the pin order of the release 1.3 layout.
set pin_file [open $::outline(pin_file)]
set pin_count 0
foreach line [split [read $pin_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match edge,* $line]} {
        continue
    }
    lassign [split $line ,] edge order name direction use layer x y
    if {$use ne "signal"} {
        continue
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr pin_count
}
close $pin_file
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$pin_count != $signal_ports} {
    error "floorplan: $pin_count pins placed from $::outline(pin_file), $signal_ports signal ports"
}

# ======================================================================
# Results
# ======================================================================

write_db  $::env(FLOORPLAN_DIR)/hdr_recon.odb
write_def $::env(FLOORPLAN_DIR)/hdr_recon.def
