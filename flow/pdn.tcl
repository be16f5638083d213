# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M8 and M9 straps
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Strap geometry
# ======================================================================

set strap_width 1.2
set strap_pitch 6.4
set m9_offset   3.0

# M8 straps are kept narrow and centred on a rail of their own net, so
# that no rail of the other net runs under them and every rail can reach
# an M9 strap. Rails lie on the row edges, VSS on even ones and VDD on
# odd ones; VDD straps repeat every 24 rows and VSS straps sit 11 row
# edges above them.
set row_height  0.27
set m8_width    0.4
set m8_pitch    [expr {24 * $row_height}]
set m8_spacing  [expr {11 * $row_height - $m8_width}]
set m8_offset   [expr {9 * $row_height}]

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_spacing -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# ======================================================================
# Via stacks
# ======================================================================

# pdngen builds no stack from M2 or M4 to M9 here, so the stacks are
# placed by hand: single-cut default vias at every crossing of an M9
# strap with a rail or macro supply bar of its net. Each stack stands
# midway between the two reserved M7 tracks nearest the strap centre, and
# its M3 to M7 landings reach 0.03 um either side, so they stay clear of
# the reserved tracks. A crossing under an M8 strap of the other net is
# skipped.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set reserved [lsort -integer -unique $reserved]
proc stack_x {x0 x1 reserved} {
    set best ""
    foreach left [lrange $reserved 0 end-1] right [lrange $reserved 1 end] {
        set x [expr {($left + $right) / 2}]
        if {$x > $x0 + 100 && $x < $x1 - 100
            && ($best eq "" || abs($x - ($x0 + $x1) / 2) < abs($best - ($x0 + $x1) / 2))} {
            set best $x
        }
    }
    return $best
}

proc via_stack {swire x y vias} {
    foreach name $vias {
        odb::dbSBox_create $swire [[[ord::get_db] getTech] findVia $name] $x $y STRIPE
    }
}

set rail_vias  {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89}
set macro_vias {VIA45 VIA56 VIA67 VIA78 VIA89}
set stacks 0
foreach net {VDD VSS} other {VSS VDD} {
    set db_net [$block findNet $net]
    set swire  [lindex [$db_net getSWires] 0]
    set straps {}
    set rails  {}
    foreach wire [$db_net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            switch [[$box getTechLayer] getName] {
                M9 { lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
                M2 { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
            }
        }
    }
    set blocked {}
    foreach wire [[$block findNet $other] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend blocked [list [$box yMin] [$box yMax]]
            }
        }
    }

    # Bars of the macros' supply pins, in block coordinates
    set bars {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net} {
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach box [$mpin getGeometry] {
                        set rect [$box getBox]
                        $transform apply $rect
                        lappend bars [list [$rect xMin] [$rect xMax] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
                    }
                }
            }
        }
    }

    # The M8 landing of the top via must not touch the other net's straps.
    set margin [expr {round(0.06 * $dbu)}]
    foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        set x [stack_x $x0 $x1 $reserved]
        foreach {shapes vias} [list $rails $rail_vias $bars $macro_vias] {
            foreach shape $shapes {
                lassign $shape s0 s1 y
                if {$x < $s0 + $margin || $x > $s1 - $margin || $y < $y0 + $margin || $y > $y1 - $margin} {
                    continue
                }
                set clear 1
                foreach span $blocked {
                    if {$y > [lindex $span 0] - $margin && $y < [lindex $span 1] + $margin} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    via_stack $swire $x $y $vias
                    incr stacks
                }
            }
        }
    }
}
puts "pdn: $stacks via stacks"

# ======================================================================
# Bumps
# ======================================================================

# VDD and VSS bumps each lie on a 50 um array, the VSS array offset by
# 25 um in both directions. Each bump feeds the M9 straps of its net that
# run under its 16 um pad, at the bump's height.
set bump_pitch 50.0
set pad_half   8.0
set sources    [dict create VDD {} VSS {}]
foreach net {VDD VSS} start {25.0 50.0} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    for {set y $start} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
        for {set x $start} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
            foreach strap [lsort -unique -real $straps] {
                if {abs($strap - $x) <= $pad_half} {
                    dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $y]
                }
            }
        }
    }
}

set out [open $::env(PDN_DIR)/power_sources.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $out
