# ----------------------------------------------------------------------
# scan_stitch.tcl
# Sixteen scan chains stitched by location
# ----------------------------------------------------------------------

source flow/outline.tcl
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains 16

# ======================================================================
# Scan flops by place
# ======================================================================

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set count [llength $flops]
if {$count < $chains} {
    error "scan_stitch: only $count scan flops"
}

# Chains take horizontal bands of equal flop count, south to north. In
# each band the chain runs east through the upper half and back west
# through the lower one, so both its ends lie near the west edge, where
# the scan pins are.
set flops [lsort -integer -index 2 $flops]
set ports {}
for {set i 0} {$i < $chains} {incr i} {
    set pin [lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0]
    lappend ports [list $i [[$pin getBBox] yMin]]
}
set ports [lsort -integer -index 1 $ports]

# ======================================================================
# Clock-group order
# ======================================================================

# With scan_order "clock" (the outline's setting), each half band is cut
# into windows of scan_window_um along its run, and inside a window the
# flops follow one another by clock net, the group that ended the window
# before going first. Almost every shift hold buffer sat between flops of
# two clock gates, whose leaves the tree balances only coarsely, and few
# between flops of one gate.
proc clock_order {members} {
    set window [expr {round($::outline(scan_window_um) * $::dbu)}]
    set result {}
    set last ""
    set start [lindex $members 0 1]
    set bucket {}
    foreach entry [concat $members [list {}]] {
        if {$entry ne "" && abs([lindex $entry 1] - $start) < $window} {
            lappend bucket $entry
            continue
        }
        set groups {}
        foreach member $bucket {
            dict lappend groups [[[[lindex $member 0] findITerm CLK] getNet] getName] $member
        }
        set names [dict keys $groups]
        if {$last ne "" && [dict exists $groups $last]} {
            set names [concat [list $last] [lsearch -all -inline -not -exact $names $last]]
        }
        foreach name $names {
            lappend result {*}[dict get $groups $name]
            set last $name
        }
        if {$entry ne ""} {
            set start [lindex $entry 1]
            set bucket [list $entry]
        }
    }
    return $result
}

# ======================================================================
# Stitching
# ======================================================================

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set lengths  {}
set tie_nets {}
set renamed  0
for {set band 0} {$band < $chains} {incr band} {
    set first [expr {($band * $count) / $chains}]
    set last  [expr {(($band + 1) * $count) / $chains - 1}]
    set members [lrange $flops $first $last]
    set half  [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $members $half end]]
    if {$::outline(scan_order) eq "clock"} {
        set order [concat [clock_order $upper] [clock_order $lower]]
    } else {
        set order [concat $upper $lower]
    }
    set index [lindex $ports $band 0]

    # scan_out was tied low in the netlist: free it from its tie first.
    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        lappend tie_nets $old_net
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }
    $out_bterm connect $previous
    lappend lengths [llength $order]
}

# Ties left driving nothing go; a tie net that still drives other ports
# loses the scan_out name.
foreach net [lsort -unique $tie_nets] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    } elseif {[string match scan_out* [$net getName]]} {
        $net rename "scan_tie_[incr renamed]"
    }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
puts "scan_stitch: $count flops in $chains chains of $shortest to $longest"
if {$longest > 1.05 * $shortest} {
    error "scan_stitch: chain lengths differ by more than 5%"
}
