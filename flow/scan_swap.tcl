# ----------------------------------------------------------------------
# scan_swap.tcl
# Swap every flop for its scan twin
# ----------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOORPLAN_DIR)/hdr_recon.odb

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set unscanned {}

# ======================================================================
# Scan twins
# ======================================================================

# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN of the same Vt.
# Both keep QN, so every chain stage inverts. The synchronizer flops
# (DFFASRHQN) have no scan twin, because no ASAP7 scan flop has an
# asynchronous reset; they stay out of the chains.
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> edge size suffix]} {
        return SDF${edge}x${size}_$suffix
    }
    return ""
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[string match DFFASR* $name]} {
        lappend unscanned [list [$inst getName] $name]
        continue
    }
    if {![string match DFF* $name]} {
        continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
        error "scan_swap: no scan twin for [$inst getName] ($name)"
    }
    set twin_master [$db findMaster $twin]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    # Same name, same nets, scan enable on the port; scan in is joined at
    # stitching.
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set twin_inst [odb::dbInst_create $block $twin_master $inst_name]
    dict for {pin net} $nets {
        [$twin_inst findITerm $pin] connect $net
    }
    [$twin_inst findITerm SE] connect $scan_en
    incr swapped
}

global_connect

# ======================================================================
# Report
# ======================================================================

set out [open $::env(BUILD)/scan/unscanned.rpt w]
puts $out "# Flops left out of the chains"
puts $out "# Reset synchronizer stages: asynchronous reset, and no ASAP7 scan flop has one"
foreach entry $unscanned {
    puts $out [join $entry "\t"]
}
close $out
puts "scan_swap: $swapped flops swapped, [llength $unscanned] left unscanned"

write_db  $::env(BUILD)/scan/hdr_recon.odb
write_def $::env(BUILD)/scan/hdr_recon.def
