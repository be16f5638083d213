# ----------------------------------------------------------------------
# tech_rules.tcl
# Product yield rules over the installed kit
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

# ======================================================================
# Rule 1: clock trunks on M6 and M7
# ======================================================================

# Applies to clock nets that reach no register or macro clock pin, that is
# every level above the leaves.
set_routing_layers -signal M2-M7 -clock M6-M7

# The router counts a clock-gate clock input as a register pin, so a net
# that drives only clock gates and buffers would route as a leaf. Such
# nets are trunks by the rule. The router's hook (TRUNK_HOOK) gives them
# M6 and M7 net by net once the tree stands; pin access may still leave
# the range.
proc trunk_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq "clk"} {
            lappend pending [$bterm getNet]
        }
    }
    set trunks {}
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|HB|ICG|CKINV|CKBUF)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$sinks == 0} {
            lappend trunks $net
        }
    }
    return $trunks
}

# ======================================================================
# Rule 2: padding of pin-dense cells
# ======================================================================

set dense_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} {
            continue
        }
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signal_pins
            }
        }
        if {$signal_pins > 4} {
            lappend dense_masters [$master getName]
        }
    }
}
set_placement_padding -masters $dense_masters -left 1 -right 1

# ======================================================================
# Rule 3: one M7 track in five reserved
# ======================================================================

# The reserved tracks are those with index 0 mod 5 from the first M7
# track, which the power grid's via stacks are placed between.
set m7          [$tech findLayer M7]
set m7_grid     [$block findTrackGrid $m7]
set m7_tracks   [$m7_grid getGridX]
set m7_width    [$m7 getWidth]
set die         [$block getDieArea]
set reserved_x  {}
for {set i 0} {$i < [llength $m7_tracks]} {incr i 5} {
    lappend reserved_x [lindex $m7_tracks $i]
}

set existing 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        incr existing
    }
}
if {$existing == 0} {
    foreach x $reserved_x {
        odb::dbObstruction_create $block $m7 \
            [expr {$x - $m7_width / 2}] [$die yMin] \
            [expr {$x + $m7_width / 2}] [$die yMax]
    }
}
puts "tech rules: [llength $dense_masters] padded masters, [llength $reserved_x] reserved M7 tracks"
