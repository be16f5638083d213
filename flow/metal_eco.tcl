# ----------------------------------------------------------------------
# metal_eco.tcl
# Spare mapping and routing of a metal-only change
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO_DIR)
set changes  $::env(ECO_CHANGES)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
}

# The session starts from the DEF, so that the special nets made below
# never reach a database of the release.
read_def $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
source flow/tech_rules.tcl
set_thread_count $::env(THREADS)

# ======================================================================
# Change list
# ======================================================================

# Functions and the spare masters that serve them, first choice first.
# A low tie already drives its group's spare inputs, so a constant 0 is
# taken from that net (spare_gNN_lo) by name.
set functions {
    INV      {INVx1 INVx2}
    BUF      {BUFx2 BUFx4}
    NAND2    {NAND2x1}
    NOR2     {NOR2x1}
    AOI21    {AOI21x1}
    OAI21    {OAI21x1}
    XOR2     {XOR2x1}
    AO22     {AO22x1}
    DELAY1   {HB1xp67}
    DELAY2   {HB2xp67}
    DELAY4   {HB4xp67}
    SCANFLOP {SDFHx1}
    TIEHI    {TIEHIx1}
}

proc eco_error {message} {
    puts "metal eco: $message"
    exit 1
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_iterm {path} {
    set slash [string last / $path]
    set inst_name [string range $path 0 [expr {$slash - 1}]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$slash < 1 || $inst eq "NULL"} {
        eco_error "no instance for $path"
    }
    set iterm [$inst findITerm [string range $path [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        eco_error "no pin $path"
    }
    return $iterm
}

set gates   {}
set edits   {}
set line_no 0
set text [open $changes]
while {[gets $text line] >= 0} {
    incr line_no
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        gate {
            lassign $words - name function
            if {![dict exists $functions $function] && ![regexp {^[A-Z0-9]+x[0-9p]+$} $function]} {
                eco_error "line $line_no: unknown function $function"
            }
            set pins  {}
            set clock ""
            foreach pair [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair - pin value]} {
                    eco_error "line $line_no: '$pair' is not PIN=NET"
                }
                if {$pin eq "clock"} {
                    set clock $value
                } else {
                    lappend pins $pin $value
                }
            }
            if {[dict exists $gates $name]} {
                eco_error "line $line_no: gate $name given twice"
            }
            dict set gates $name [dict create function $function pins $pins clock $clock]
        }
        cut {
            if {[llength $words] != 2} {
                eco_error "line $line_no: cut takes INSTANCE/PIN"
            }
            lappend edits [list cut [lindex $words 1]]
        }
        connect {
            if {[llength $words] != 3} {
                eco_error "line $line_no: connect takes INSTANCE/PIN NET"
            }
            lappend edits [list connect [lindex $words 1] [lindex $words 2]]
        }
        default {
            eco_error "line $line_no: unknown statement [lindex $words 0]"
        }
    }
}
close $text
if {[dict size $gates] == 0 && [llength $edits] == 0} {
    eco_error "$changes holds no change"
}

# ======================================================================
# Spares
# ======================================================================

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follows a clock pin up through buffers and inverters to the clock gate
# or port that it hangs on.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
            return [$inst getName]
        }
        set iterm NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set iterm $input
            }
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $master "" base
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {$base eq "SDFHx1"} {
            if {[[$iterm getMTerm] getName] eq "D" && ![string match spare_*_lo [$net getName]]} {
                set free 0
            }
        } elseif {[$iterm isOutputSignal]} {
            set free 0
        }
    }
    if {$free} {
        dict set spares $name [dict create base $base inst $inst at [center [$inst getBBox]]]
    }
}
puts "metal eco: [dict size $spares] free spares"
if {[dict size $spares] == 0 && [dict size $gates] > 0} {
    eco_error "the start has no free spare cell"
}

# ======================================================================
# Mapping
# ======================================================================

# A gate goes to the nearest free spare of its function, seen from the
# pins that it will join: those of existing nets and of gates already
# mapped. Gates that only meet new nets wait until a neighbour is placed.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [center [[$iterm getInst] getBBox]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [center $box]
    }
    return $points
}

set new_nets {}
dict for {name gate} $gates {
    foreach {pin value} [dict get $gate pins] {
        if {$value ne "@lo" && [find_net $value] eq "NULL"} {
            dict set new_nets $value 1
        }
    }
}
foreach edit $edits {
    if {[lindex $edit 0] eq "connect" && [find_net [lindex $edit 2]] eq "NULL"} {
        dict set new_nets [lindex $edit 2] 1
    }
}

set mapped {}
set pending [dict keys $gates]
while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
        set gate [dict get $gates $name]
        set points {}
        foreach {pin value} [dict get $gate pins] {
            if {$value eq "@lo"} {
                continue
            }
            if {![dict exists $new_nets $value]} {
                lappend points {*}[net_points [find_net $value]]
                continue
            }
            dict for {other spare} $mapped {
                if {$value in [dict values [dict get $gates $other pins]]} {
                    lappend points [dict get $spares $spare at]
                }
            }
            foreach edit $edits {
                if {[lindex $edit 0] eq "connect" && [lindex $edit 2] eq $value} {
                    lappend points [center [[[find_iterm [lindex $edit 1]] getInst] getBBox]]
                }
            }
        }
        if {[llength $points] == 0} {
            lappend waiting $name
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set anchor [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

        set function [dict get $gate function]
        set masters  [expr {[dict exists $functions $function] ? [dict get $functions $function] : [list $function]}]
        set best     ""
        set distance 0
        dict for {spare info} $spares {
            if {[dict get $info base] ni $masters || $spare in [dict values $mapped]} {
                continue
            }
            if {[dict get $gate clock] ne ""} {
                set root [clock_root [[dict get $info inst] findITerm CLK]]
                if {[string map {\\ ""} $root] ne [string map {\\ ""} [dict get $gate clock]]} {
                    continue
                }
            }
            set at [dict get $info at]
            set d [expr {abs([lindex $at 0] - [lindex $anchor 0]) + abs([lindex $at 1] - [lindex $anchor 1])}]
            if {$best eq "" || $d < $distance} {
                set best     $spare
                set distance $d
            }
        }
        if {$best eq ""} {
            set clock [dict get $gate clock]
            eco_error "no free spare for $name ($function[expr {$clock ne "" ? " on $clock" : ""}])"
        }
        dict set mapped $name $best
        dict set gates $name distance [expr {double($distance) / $dbu}]
    }
    if {[llength $waiting] == [llength $pending]} {
        eco_error "gates [join $waiting {, }] meet no existing net or mapped gate"
    }
    set pending $waiting
}

# The greedy pass above gives early gates the nearest cells, and a later
# gate of a scarce kind can land far away. Moves and swaps among cells of
# the same master follow while they shorten the summed distance from each
# gate to the pins that it joins. Flops keep their clock's cell.
proc gate_anchor {name} {
    global gates mapped spares new_nets edits
    set points {}
    foreach {pin value} [dict get $gates $name pins] {
        if {$value eq "@lo"} {
            continue
        }
        if {![dict exists $new_nets $value]} {
            lappend points {*}[net_points [find_net $value]]
            continue
        }
        dict for {other spare} $mapped {
            if {$other ne $name && $value in [dict values [dict get $gates $other pins]]} {
                lappend points [dict get $spares $spare at]
            }
        }
        foreach edit $edits {
            if {[lindex $edit 0] eq "connect" && [lindex $edit 2] eq $value} {
                lappend points [center [[[find_iterm [lindex $edit 1]] getInst] getBBox]]
            }
        }
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [expr {max(1, [llength $points])}]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc mapping_cost {} {
    global mapped spares
    set total 0
    dict for {name spare} $mapped {
        set anchor [gate_anchor $name]
        set at [dict get $spares $spare at]
        set total [expr {$total + abs([lindex $at 0] - [lindex $anchor 0]) + abs([lindex $at 1] - [lindex $anchor 1])}]
    }
    return $total
}

set reach [expr {60 * $dbu}]
set cost  [mapping_cost]
set start_cost $cost
for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    foreach name [dict keys $mapped] {
        if {[dict get $gates $name clock] ne ""} {
            continue
        }
        set current [dict get $mapped $name]
        set base    [dict get $spares $current base]
        set anchor  [gate_anchor $name]
        dict for {spare info} $spares {
            if {$spare eq $current || [dict get $info base] ne $base} {
                continue
            }
            set at [dict get $info at]
            if {abs([lindex $at 0] - [lindex $anchor 0]) + abs([lindex $at 1] - [lindex $anchor 1]) > $reach} {
                continue
            }
            set other ""
            dict for {gate used} $mapped {
                if {$used eq $spare} {
                    set other $gate
                }
            }
            if {$other ne "" && [dict get $gates $other clock] ne ""} {
                continue
            }
            dict set mapped $name $spare
            if {$other ne ""} {
                dict set mapped $other $current
            }
            set trial [mapping_cost]
            if {$trial < $cost} {
                set cost     $trial
                set current  $spare
                set improved 1
            } else {
                dict set mapped $name $current
                if {$other ne ""} {
                    dict set mapped $other $spare
                }
            }
        }
    }
    if {!$improved} {
        break
    }
}
dict for {name spare} $mapped {
    set anchor [gate_anchor $name]
    set at [dict get $spares $spare at]
    dict set gates $name distance [expr {double(abs([lindex $at 0] - [lindex $anchor 0]) + abs([lindex $at 1] - [lindex $anchor 1])) / $dbu}]
}
puts [format "metal eco: summed gate distance %.1f um after greedy mapping, %.1f um after %d passes of moves" \
    [expr {double($start_cost) / $dbu}] [expr {double($cost) / $dbu}] $pass]

# ======================================================================
# Connections
# ======================================================================

# A net that only gains pins keeps its wire and gets the new connections
# routed to it; a net that loses a pin is routed again whole.
set touched {}
set losing  {}
proc touch {net {lost 0}} {
    global touched losing
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
        if {$lost} {
            dict set losing [$net getName] 1
        }
    }
}

proc group_tie {spare} {
    if {![regexp {^(spare_(g[0-9]+|e[0-9]+_[0-9]+))_} $spare - group]} {
        eco_error "$spare belongs to no spare group"
    }
    return ${group}_lo
}

proc target_net {name} {
    global aliases
    if {[info exists aliases($name)]} {
        return $aliases($name)
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# An output that already drives a net (a spare flop's scan-out) keeps it,
# and the change list's name for it stands for that net.
dict for {name spare} $mapped {
    set inst [dict get $spares $spare inst]
    foreach {pin value} [dict get $gates $name pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            eco_error "$name: [[$inst getMaster] getName] has no pin $pin"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set aliases($value) [$iterm getNet]
        }
    }
}

dict for {name spare} $mapped {
    set inst [dict get $spares $spare inst]
    foreach {pin value} [dict get $gates $name pins] {
        if {$value eq "@lo"} {
            set value [group_tie $spare]
        }
        set iterm [$inst findITerm $pin]
        set net   [target_net $value]
        if {[$iterm getNet] eq $net} {
            continue
        }
        touch [$iterm getNet] 1
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
}

foreach edit $edits {
    set iterm [find_iterm [lindex $edit 1]]
    touch [$iterm getNet] 1
    $iterm disconnect
    if {[lindex $edit 0] eq "connect"} {
        set net [target_net [lindex $edit 2]]
        $iterm connect $net
        touch $net
    }
}

# ======================================================================
# Clock trunks
# ======================================================================

# The hook holds trunk nets to M6 and M7 (tech_rules.tcl); it is given
# every trunk here, before the untouched ones become special.
source $::env(TRUNK_HOOK)

# ======================================================================
# Untouched nets held as special wiring
# ======================================================================

# The router rips up neighbours and clock trunks whatever their wire type
# or dont_touch says, so every other net becomes special, its wires turned
# into special shapes, and only the touched nets are left to route.
set shape      [odb::dbShape]
set shapes     [odb::dbWireShapeItr]
set held       0
set held_boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via \
                [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

proc wire_shapes {net} {
    set wire [$net getWire]
    set result {}
    if {$wire eq "NULL"} {
        return $result
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
        lappend result [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $result
}

set kept_shapes {}
foreach name [dict keys $touched] {
    set net  [find_net $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[dict exists $losing $name]} {
        odb::dbWire_destroy $wire
    } else {
        dict set kept_shapes $name [wire_shapes $net]
    }
}
puts "metal eco: [dict size $touched] nets to route, [dict size $kept_shapes] of them keep their wire, $held held with $held_boxes shapes"

# ======================================================================
# Routing of the touched nets
# ======================================================================

# New wiring stays at or below ECO_TOP_LAYER (M4 unless a recorded timing
# reason needs more), so that the masks above are those of the release.
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route \
    -guide_file             $out/eco.guide \
    -congestion_report_file $out/congestion.rpt \
    -verbose

detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_layer \
    -output_drc        $out/drc.rpt \
    -droute_end_iter   64 \
    -verbose           1

write_def $out/routed.def

# ======================================================================
# Plan for the splice and the report
# ======================================================================

set plan [open $out/plan.txt w]
dict for {name spare} $mapped {
    set gate [dict get $gates $name]
    set inst [dict get $spares $spare inst]
    set at   [dict get $spares $spare at]
    set clock [dict get $gate clock]
    puts $plan [format "spare %s %s %s %.3f %.3f %.3f %s" $name $spare [[$inst getMaster] getName] \
        [expr {double([lindex $at 0]) / $dbu}] [expr {double([lindex $at 1]) / $dbu}] \
        [dict get $gate distance] [expr {$clock eq "" ? "-" : $clock}]]
}
# A kept net is one whose every start shape is still in its routed wire.
foreach name [lsort [dict keys $touched]] {
    set net  [find_net $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set pins [llength [$net getITerms]]
    set clock [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    if {[dict exists $new_nets $name]} {
        set how new
    } elseif {[dict exists $kept_shapes $name]} {
        set now [wire_shapes $net]
        set how kept
        foreach item [dict get $kept_shapes $name] {
            if {$item ni $now} {
                set how whole
                break
            }
        }
    } else {
        set how whole
    }
    puts $plan [format "net %s %s %d %.3f %s %s" $name \
        [expr {[dict exists $new_nets $name] ? "new" : "changed"}] $pins $length $clock $how]
}
close $plan
puts "metal eco: [dict size $mapped] spares used, [dict size $touched] nets routed"
