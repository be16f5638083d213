# ----------------------------------------------------------------------
# check_flow.tcl
# Constraints, macros and supplies of the placed design
# ----------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(PLACE_DIR)/hdr_recon.odb

set block  [ord::get_db_block]
set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failed 0

proc report {name faults detail} {
    upvar failed failed
    if {$faults} {
        puts "FAIL $name: $detail"
        incr failed
    } else {
        puts "check $name: pass ($detail)"
    }
}

# ======================================================================
# Constraints
# ======================================================================

# The flow's view: functional constraints with the mode pins free. Every
# object that they name must exist.
with_output_to_variable messages {source flow/settings.tcl}
set unmatched [regexp -all -line {^\[WARNING STA-(0366|0367|0368|0369|0370|0471)\].*$} $messages]
report "constraints match ([file tail $::env(FLOW_SDC)])" $unmatched \
    [expr {$unmatched ? [string trim $messages] : "every name found"}]

estimate_parasitics -placement
with_output_to_variable setup {check_setup -verbose}
set unconstrained 0
set outputs 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup -> unconstrained
regexp {There (?:is|are) (\d+) output ports? missing set_output_delay} $setup -> outputs
report "constrained endpoints" [expr {$unconstrained + $outputs}] \
    "$unconstrained unconstrained endpoints, $outputs outputs without delay"
set inputs {}
regexp {There (?:is|are) \d+ input ports? missing set_input_delay\.\n((?:  \S+\n)*)} $setup -> inputs
puts "note: inputs without delay (asynchronous or static): [string trim [regsub -all {\s+} $inputs { }]]"

# ======================================================================
# Macros
# ======================================================================

set core   [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 1 || $y % 1} {
        lappend faults "[$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name x0 y0 x1 y1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            lappend faults "$name overlaps $other"
        }
    }
}
report "legal macros" [llength $faults] \
    [expr {[llength $faults] ? [join $faults {; }] : "[llength $macros] macros fixed, inside the core, apart"}]

# ======================================================================
# Supplies
# ======================================================================

set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
report "supply pins connected" [llength $open_pins] \
    [expr {[llength $open_pins] ? "[llength $open_pins] open, such as [lrange $open_pins 0 4]" : "every supply pin on VDD or VSS"}]

foreach net {VDD VSS} {
    # Cells off their rows (global placement alone) touch no rail, so the
    # grid is then checked as at the floorplan.
    set stage {}
    if {!$::env(DETAILED_PLACEMENT)} {
        set stage -floorplanning
    }
    set grid_fault [catch {check_power_grid -net $net {*}$stage -error_file $::env(PLACE_DIR)/grid_$net.rpt} message]
    report "grid $net" $grid_fault [expr {$grid_fault ? $message : "connected"}]
}

# ======================================================================
# Shift mode constraints
# ======================================================================

# Read last, since their clocks and cases replace the functional ones.
with_output_to_variable messages {read_sdc $::env(SHIFT_SDC)}
set unmatched [regexp -all -line {^\[WARNING STA-(0366|0367|0368|0369|0370|0471)\].*$} $messages]
report "constraints match ([file tail $::env(SHIFT_SDC)])" $unmatched \
    [expr {$unmatched ? [string trim $messages] : "every name found"}]

if {$failed} {
    puts "FAIL: $failed flow checks"
    exit 1
}
puts "check all: pass"
