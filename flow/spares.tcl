# ----------------------------------------------------------------------
# spares.tcl
# Spare cell groups and macro-edge delay cells
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Contents
# ======================================================================

set group_cells {
    tielo TIELOx1  inv0 INVx1    inv1 INVx1   aoi0 AOI21x1 buf0 BUFx2
    buf1  BUFx4    nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1  nor1 NOR2x1
    aoi1  AOI21x1  oai OAI21x1   xor XOR2x1   sel AO22x1   hb1 HB1xp67
    hb2   HB2xp67  hb4 HB4xp67   dff0 SDFHx1  dff1 SDFHx1  tiehi TIEHIx1
}
set edge_cells {tielo TIELOx1 hb1 HB1xp67 hb2 HB2xp67 hb4 HB4xp67}

# Every standard-cell site lies within 20 um of a group centre.
set reach       20.0
set pitch_limit [expr {$reach * sqrt(2.0)}]
set edge_step   20.0
set macro_halo  2.0
set sample_step 1.0

# ======================================================================
# Rows and fixed objects
# ======================================================================

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set site_width 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set rows [lsort -integer -index 1 $rows]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# Occupied spans of each row, keyed by its lower edge
set row_base [lindex $rows 0 1]
proc occupy {x0 y0 x1 y1} {
    set first [expr {max(0, ($y0 - $::row_base) / $::row_height)}]
    for {set ry [expr {$::row_base + $first * $::row_height}]} {$ry < $y1} {incr ry $::row_height} {
        if {$ry + $::row_height > $y0} {
            dict lappend ::occupied $ry [list $x0 $x1]
        }
    }
}

set occupied {}
set macros   {}
set halo     [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ======================================================================
# Placing a cluster of cells in one row
# ======================================================================

proc cell_width {master} {
    return [[[ord::get_db] findMaster ${master}_ASAP7_75t_L] getWidth]
}

# A free span in a row, one site clear of anything at each end and
# between cells, nearest to x. Returns its left edge or "".
proc free_span {row width x} {
    lassign $row rx0 ry0 rx1 ry1
    set spans {}
    if {[dict exists $::occupied $ry0]} {
        set spans [lsort -integer -index 0 [dict get $::occupied $ry0]]
    }
    set best ""
    set best_cost ""
    set left $rx0
    foreach span [concat $spans [list [list $rx1 $rx1]]] {
        lassign $span s0 s1
        set low  [expr {$left + $::site_width}]
        set high [expr {$s0 - $::site_width - $width}]
        if {$high >= $low} {
            set start [expr {min(max($x - $width / 2, $low), $high)}]
            set start [expr {$rx0 + $::site_width * round(double($start - $rx0) / $::site_width)}]
            if {$start < $low} { incr start $::site_width }
            if {$start > $high} { incr start -$::site_width }
            if {$start >= $low && $start <= $high} {
                set cost [expr {abs($start + $width / 2 - $x)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best $start
                    set best_cost $cost
                }
            }
        }
        set left [expr {max($left, $s1)}]
    }
    return $best
}

# Places the cells nearest to (x, y), in two rows when there are more than
# six, so that a group fits the channels between macros. Returns the
# cluster's centre.
proc place_cluster {prefix cells x y} {
    set parts [list $cells]
    if {[llength $cells] > 12} {
        set half [expr {2 * ([llength $cells] / 4)}]
        set parts [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]]
    }
    set centres {}
    foreach part $parts {
        lappend centres [place_row $prefix $part $x $y]
        set y [expr {$y + $::row_height}]
    }
    set cx 0
    set cy 0
    foreach centre $centres {
        incr cx [lindex $centre 0]
        incr cy [lindex $centre 1]
    }
    return [list [expr {$cx / [llength $centres]}] [expr {$cy / [llength $centres]}]]
}

# The free span of a width nearest to (x, y) over all rows, taken as
# occupied. Returns the row and the span's left edge.
proc take_span {name width x y} {
    set best ""
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            continue
        }
        set start [free_span $row $width $x]
        if {$start eq ""} {
            continue
        }
        set cost [expr {$dy + abs($start + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $start]
        }
    }
    if {$best eq ""} {
        error "spares: no room for $name"
    }
    lassign $best cost row start
    lassign $row rx0 ry0 rx1 ry1
    occupy $start $ry0 [expr {$start + $width}] $ry1
    return [list $row $start]
}

# Two free sites between cells hold the padding of both neighbours.
proc place_row {prefix cells x y} {
    set gap   [expr {2 * $::site_width}]
    set width $gap
    foreach {role master} $cells {
        incr width [expr {[cell_width $master] + $gap}]
    }
    lassign [take_span $prefix $width $x $y] row start
    lassign $row rx0 ry0 rx1 ry1 orient

    set x [expr {$start + $gap}]
    foreach {role master} $cells {
        set cell [odb::dbInst_create $::block [[ord::get_db] findMaster ${master}_ASAP7_75t_L] ${prefix}_$role]
        $cell setOrient $orient
        $cell setLocation $x $ry0
        $cell setPlacementStatus FIRM
        set x [expr {$x + [cell_width $master] + $gap}]
    }
    return [list [expr {$start + $width / 2}] [expr {($ry0 + $ry1) / 2}]]
}

# ======================================================================
# Standard-cell area samples
# ======================================================================

set samples {}
set step [expr {round($sample_step * $dbu)}]
foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {(($ry0 - $row_base) / $row_height) % 4} {
        continue
    }
    set y [expr {($ry0 + $ry1) / 2}]
    for {set x $rx0} {$x < $rx1} {incr x $step} {
        set inside 0
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend samples [list $x $y]
        }
    }
}

proc nearest_distance {x y points} {
    set best ""
    foreach point $points {
        set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

# ======================================================================
# Groups on a grid
# ======================================================================

set core   [$block getCoreArea]
set span_x [expr {[$core xMax] - [$core xMin]}]
set span_y [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($span_x) / ($pitch_limit * $dbu)))}]
set lines   [expr {int(ceil(double($span_y) / ($pitch_limit * $dbu)))}]
set pitch_x [expr {double($span_x) / $columns}]
set pitch_y [expr {double($span_y) / $lines}]

# A grid point on a macro or its halo moves to the nearest sample outside.
set points {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
        set inside 0
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
                $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                set inside 1
            }
        }
        if {$inside} {
            set best ""
            foreach sample $samples {
                set d [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d {*}$sample]
                }
            }
            lassign $best d x y
        }
        lappend points [list $x $y]
    }
}

# Points that crowd each other merge; gaps left uncovered get a group.
set limit [expr {$reach * $dbu}]
set merged {}
foreach point $points {
    if {[llength $merged] == 0 || [nearest_distance {*}$point $merged] > 0.5 * $pitch_x} {
        lappend merged $point
    }
}

# Each sample keeps its distance to the nearest group centre.
set groups  {}
set centres {}
set nearest [lrepeat [llength $samples] 1e12]
proc add_group {point} {
    set name [format spare_g%02d [llength $::groups]]
    lassign [place_cluster $name $::group_cells {*}$point] cx cy
    lappend ::groups $name
    lappend ::centres [list $cx $cy]
    set updated {}
    foreach sample $::samples d $::nearest {
        lassign $sample x y
        lappend updated [expr {min($d, hypot($x - $cx, $y - $cy))}]
    }
    set ::nearest $updated
}

foreach point $merged {
    add_group $point
}
while 1 {
    set worst ""
    set worst_distance [expr {$limit - $site_width}]
    foreach sample $samples d $nearest {
        if {$d > $worst_distance} {
            set worst $sample
            set worst_distance $d
        }
    }
    if {$worst eq ""} {
        break
    }
    if {[llength $groups] > 200} {
        error "spares: [lindex $worst 0] [lindex $worst 1] stays uncovered"
    }
    add_group $worst
}
set farthest [expr {[tcl::mathfunc::max {*}$nearest] / $dbu}]

# ======================================================================
# Register map revision
# ======================================================================

# Each REVISION tie moves beside the group nearest to its global place,
# so that a metal change flips the bit by moving its one connection to
# the group's other tie.
set revision_ties {}
foreach inst [$block getInsts] {
    if {[string first u_regs.u_revision. [$inst getName]] == 0} {
        lappend revision_ties $inst
    }
}
if {[llength $revision_ties] != 4} {
    error "spares: [llength $revision_ties] REVISION ties, expected 4"
}
foreach inst $revision_ties {
    lassign [$inst getLocation] x y
    set best ""
    foreach centre $centres {
        set d [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d {*}$centre]
        }
    }
    lassign $best d cx cy
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    lassign [take_span [$inst getName] $width $cx $cy] row start
    lassign $row rx0 ry0 rx1 ry1 orient
    $inst setOrient $orient
    $inst setLocation [expr {$start + $site_width}] $ry0
    $inst setPlacementStatus FIRM
}

# ======================================================================
# Delay cells along the macro pin edges
# ======================================================================

# Clusters stand just outside the halo on the side that carries the
# macro's signal pins, where the hold buffers of its inputs go.
set edges {}
set index 0
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$macro getBBox]
    set pin_x {}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lappend pin_x [[$iterm getBBox] xMin]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set west [expr {[tcl::mathfunc::min {*}$pin_x] < $middle}]
    if {$west} {
        set x [expr {[$box xMin] - $halo - 2 * $site_width}]
    } else {
        set x [expr {[$box xMax] + $halo + 2 * $site_width}]
    }
    set count [expr {max(1, int(([$box yMax] - [$box yMin]) / ($edge_step * $dbu)))}]
    set pitch [expr {double([$box yMax] - [$box yMin]) / $count}]
    for {set k 0} {$k < $count} {incr k} {
        set y [expr {round([$box yMin] + ($k + 0.5) * $pitch)}]
        set name [format spare_e%02d_%d $index $k]
        place_cluster $name $edge_cells $x $y
        lappend edges $name
    }
    incr index
}

# ======================================================================
# Ties and clocks
# ======================================================================

# Every input but a flop's scan pins and clock sits on its cluster's low
# tie, so one cut frees it. The outline's spare_clock chooses the clock of
# a spare flop:
#   nearest  the clock of the nearest design flop, the second flop of a
#            group the nearest other clock, so that a group offers two
#            leaves (release 1.5)
#   planned  the group's planned domain, on the net of the nearest design
#            flop that no functional clock gate stands in front of
set spare_clock $::outline(spare_clock)
if {$spare_clock ni {nearest planned}} {
    error "spares: spare_clock is $spare_clock, not nearest or planned"
}

set design_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL"} {
            lappend design_flops [list {*}[$inst getLocation] $clock]
        }
    }
}

proc nearest_clocks {x y flops} {
    set order {}
    foreach flop $flops {
        lassign $flop fx fy clock
        lappend order [list [expr {hypot($fx - $x, $fy - $y)}] $clock]
    }
    set clocks {}
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry distance clock
        if {[llength $clocks] && $distance > $::reach * $::dbu} {
            break
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
            if {[llength $clocks] == 2} {
                break
            }
        }
    }
    return $clocks
}

# ======================================================================
# Planned clock domains
# ======================================================================

# The domain of a clock net and whether a functional gate stands between
# it and the clk port. The gate of the clock and reset unit is the root of
# clk_ctrl, as the constraints define it, and every other gate is
# functional. An inverter ends the search, so an inverted net is never
# chosen.
proc clock_origin {net} {
    set domain clk
    set gated  0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return [list $domain $gated]
            }
            return ""
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[string match u_clkrst.* [$inst getName]]} {
                set domain clk_ctrl
            } else {
                set gated 1
            }
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            return ""
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A group's planned domain is the control clock where at least a quarter
# of the design flops within reach of its centre are on it, else the core
# clock; with none within reach, that of the nearest design flop. The
# control domain holds one flop in fifty, so a plain majority can leave it
# without a spare flop; the group with the largest control share is then
# given it. Its flops take ungated nets of that domain only.
proc control_share {x y} {
    set count   [dict create clk 0 clk_ctrl 0]
    set nearest ""
    foreach flop $::domain_flops {
        lassign $flop fx fy domain
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance <= $::reach * $::dbu} {
            dict incr count $domain
        }
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $domain]
        }
    }
    set total [expr {[dict get $count clk] + [dict get $count clk_ctrl]}]
    if {$total == 0} {
        return [expr {[lindex $nearest 1] eq "clk_ctrl" ? 1.0 : 0.0}]
    }
    return [expr {double([dict get $count clk_ctrl]) / $total}]
}

proc planned_domains {} {
    set domains {}
    set best ""
    foreach group $::groups centre $::centres {
        set share [control_share {*}$centre]
        dict set domains $group [expr {$share >= 0.25 ? "clk_ctrl" : "clk"}]
        if {$best eq "" || $share > [lindex $best 1]} {
            set best [list $group $share]
        }
    }
    if {"clk_ctrl" ni [dict values $domains]} {
        dict set domains [lindex $best 0] clk_ctrl
    }
    return $domains
}

set domain_flops {}
set leaves       [dict create clk {} clk_ctrl {}]
if {$spare_clock eq "planned"} {
    set origins {}
    foreach flop $design_flops {
        lassign $flop fx fy clock
        if {![dict exists $origins $clock]} {
            dict set origins $clock [clock_origin $clock]
        }
        set origin [dict get $origins $clock]
        if {$origin eq ""} {
            error "spares: clock net [$clock getName] reaches no clk port through buffers and gates"
        }
        lassign $origin domain gated
        lappend domain_flops [list $fx $fy $domain]
        if {!$gated} {
            dict lappend leaves $domain $flop
        }
    }
    dict for {domain flops} $leaves {
        if {![llength $flops]} {
            error "spares: no design flop on an ungated net of $domain"
        }
    }
}

set scan_en [[$block findBTerm scan_en] getNet]
set spares  {}
set flop_domain {}
foreach cluster [concat $groups $edges] {
    set tie_net [odb::dbNet_create $block ${cluster}_lo]
    [[$block findInst ${cluster}_tielo] findITerm L] connect $tie_net
    set flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${cluster}_* $name] || [string match *_tie* $name]} {
            continue
        }
        lappend spares $inst
        if {[string match SDF* [[$inst getMaster] getName]]} {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm SE] connect $scan_en
            lappend flops $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
    }
    if {[llength $flops] && $spare_clock eq "nearest"} {
        set clocks [nearest_clocks {*}[[lindex $flops 0] getLocation] $design_flops]
    } elseif {[llength $flops]} {
        if {![info exists planned]} {
            set planned [planned_domains]
        }
        set domain [dict get $planned $cluster]
        set clocks [nearest_clocks {*}[[lindex $flops 0] getLocation] [dict get $leaves $domain]]
        foreach flop $flops {
            dict set flop_domain [$flop getName] $domain
        }
    }
    if {[llength $flops]} {
        foreach flop $flops clock $clocks {
            if {$clock eq ""} {
                set clock [lindex $clocks 0]
            }
            [$flop findITerm CLK] connect $clock
        }
    }
}
global_connect

# ======================================================================
# Protection and record
# ======================================================================

# Spare flops stay free until the clock tree is built, which stops at a
# dont_touch sink; cts.tcl protects them after it.
set protected {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        lappend protected [$inst getName]
    }
}
set_dont_touch [get_cells $protected]
foreach inst $revision_ties {
    $inst setDoNotTouch 1
}
set_dont_touch [get_nets spare_*_lo]

# A planned clock adds the flop's domain to its line.
set record [open $::env(PLACE_DIR)/spares.txt w]
if {$spare_clock eq "planned"} {
    puts $record "# name master x_um y_um orient clock domain"
} else {
    puts $record "# name master x_um y_um orient clock"
}
set area  0.0
set count 0
set flop_count 0
set domain_count [dict create clk 0 clk_ctrl 0]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set clock  "-"
    set domain "-"
    if {[string match SDF* [$master getName]]} {
        set clock [[[$inst findITerm CLK] getNet] getName]
        incr flop_count
        if {$spare_clock eq "planned"} {
            set domain [dict get $flop_domain [$inst getName]]
            dict incr domain_count $domain
        }
    }
    set line [format "%s %s %.3f %.3f %s %s" [$inst getName] [$master getName] [um $x] [um $y] [$inst getOrient] $clock]
    if {$spare_clock eq "planned"} {
        append line " $domain"
    }
    puts $record $line
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr count
}
close $record
puts [format "spares: %d groups, %d edge clusters, %d cells (%d flops), %.1f um2, farthest site %.1f um from a group" \
    [llength $groups] [llength $edges] $count $flop_count $area $farthest]
if {$spare_clock eq "planned"} {
    puts "spares: planned clocks, [dict get $domain_count clk] flops on clk and [dict get $domain_count clk_ctrl] on clk_ctrl, none behind a functional gate"
}
