# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from M1 rails to M8 and M9 straps
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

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

# An M8 strap runs over every rail at the rail's own net, so each via
# stack from a rail lands on a full strap. Rails lie on the row edges, VSS
# on even ones and VDD on odd ones, and the straps go on over the macros
# so that current crosses them on M8. M9 straps of the two nets alternate
# every 3.2 um.
set row_height  0.27
set m8_width    0.144
set m8_pitch    [expr {2 * $row_height}]
set m8_spacing  [expr {$row_height - $m8_width}]
set m9_width    1.6
set m9_pitch    6.4
set m9_offset   3.0

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_spacing -offset 0 -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# ======================================================================
# Via stacks
# ======================================================================

# pdngen builds no stack from M2 or from the macros' M4 bars to M8 with
# M3 to M7 left free of straps, so the stacks are placed here: one
# single-cut default via a layer, standing midway between two reserved M7
# tracks, whose M3 to M7 landings reach 0.03 um either side and so stay
# clear of them. Rails get one stack under each M9 strap of their net.
# A macro's supply bar gets a stack every 1.6 um where an M8 strap of its
# net passes within 88 nm of its centre, so that both the M4 and the M8
# landing fit; about one bar in three does.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set reserved [lsort -integer -unique $reserved]
set sites {}
foreach left [lrange $reserved 0 end-1] right [lrange $reserved 1 end] {
    lappend sites [expr {($left + $right) / 2}]
}

proc stack_x {x0 x1 sites} {
    set best ""
    foreach x $sites {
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

set rail_vias   {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78}
set macro_vias  {VIA45 VIA56 VIA67 VIA78}
set bar_reach   [expr {round(0.036 * $dbu)}]
set strap_reach [expr {round(0.052 * $dbu)}]
set bar_margin  [expr {round(0.5 * $dbu)}]
set stack_step  5
set margin      [expr {round(0.06 * $dbu)}]
set stacks 0
foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    set swire  [lindex [$db_net getSWires] 0]
    set straps {}
    set rails  {}
    set m8_y   {}
    foreach wire [$db_net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            switch [[$box getTechLayer] getName] {
                M9 { lappend straps [list [$box xMin] [$box xMax]] }
                M8 { lappend m8_y [expr {([$box yMin] + [$box yMax]) / 2}] }
                M2 { lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]] }
            }
        }
    }
    set straps [lsort -unique $straps]
    set m8_y   [lsort -integer -unique $m8_y]

    # Rails, with one stack at the middle of a rail that no strap reaches
    set strap_x {}
    foreach strap $straps {
        lappend strap_x [stack_x {*}$strap $sites]
    }
    foreach rail $rails {
        lassign $rail s0 s1 y
        set placed 0
        foreach x $strap_x {
            if {$x >= $s0 + $margin && $x <= $s1 - $margin} {
                via_stack $swire $x $y $rail_vias
                incr placed
            }
        }
        set x [stack_x [expr {$s0 + $margin}] [expr {$s1 - $margin}] $sites]
        if {$placed == 0 && $x ne ""} {
            via_stack $swire $x $y $rail_vias
            incr placed
        }
        incr stacks $placed
    }

    # Macro supply bars, in block coordinates
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set rect [$box getBox]
                    $transform apply $rect
                    set bar [expr {([$rect yMin] + [$rect yMax]) / 2}]
                    set index [lsearch -integer -sorted -bisect $m8_y $bar]
                    set y ""
                    foreach strap [lrange $m8_y [expr {max($index, 0)}] [expr {$index + 1}]] {
                        set try [expr {$bar + max(-$bar_reach, min($bar_reach, $strap - $bar))}]
                        if {abs($try - $strap) <= $strap_reach} {
                            set y $try
                        }
                    }
                    if {$y eq ""} {
                        continue
                    }
                    set count 0
                    foreach x $sites {
                        if {$x > [$rect xMin] + $bar_margin && $x < [$rect xMax] - $bar_margin} {
                            if {$count % $stack_step == 0} {
                                via_stack $swire $x $y $macro_vias
                                incr stacks
                            }
                            incr count
                        }
                    }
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
# 25 um in both directions. The outline's settings give the VDD array's
# origin, or "centred": the arrays centred on the die together, so that
# the two nets reach the edges alike. Every pad must lie inside the die.
# Each bump feeds the M9 straps of its net that run under its 16 um pad,
# at points 3 um apart along each strap.
set die        [$block getDieArea]
set die_x      [expr {double([$die xMax]) / $dbu}]
set die_y      [expr {double([$die yMax]) / $dbu}]
set bump_pitch 50.0
set pad_half   8.0
set feed_step  3.0
if {$::outline(bump_origin) eq "centred"} {
    set bump_x [expr {fmod($die_x / 2 - 12.5, $bump_pitch)}]
    set bump_y [expr {fmod($die_y / 2 - 12.5, $bump_pitch)}]
} else {
    lassign $::outline(bump_origin) bump_x bump_y
}
set sources    [dict create VDD {} VSS {}]
foreach net {VDD VSS} start_x [list $bump_x [expr {fmod($bump_x + 25.0, $bump_pitch)}]] \
        start_y [list $bump_y [expr {fmod($bump_y + 25.0, $bump_pitch)}]] {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    for {set y $start_y} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
        for {set x $start_x} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
            if {$x - $pad_half < 0 || $x + $pad_half > $die_x || $y - $pad_half < 0 || $y + $pad_half > $die_y} {
                error [format "pdn: the %s bump at %.3f, %.3f um reaches over the die's edge" $net $x $y]
            }
            foreach strap [lsort -unique -real $straps] {
                if {abs($strap - $x) > $pad_half} {
                    continue
                }
                for {set feed [expr {$y - 2 * $feed_step}]} {$feed <= $y + 2 * $feed_step} {set feed [expr {$feed + $feed_step}]} {
                    if {$feed > 0 && $feed < $die_y} {
                        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap $feed]
                    }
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
