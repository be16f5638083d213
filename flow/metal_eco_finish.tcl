# ----------------------------------------------------------------------
# metal_eco_finish.tcl
# Database, netlist and checks of a spliced change
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out      $::env(ECO_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $out/hdr_recon.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# ======================================================================
# Spare protection
# ======================================================================

# A DEF holds no dont_touch, so it is set again on every spare but those
# that the change used.
set used {}
set plan [open $out/plan.txt]
while {[gets $plan line] >= 0} {
    if {[lindex $line 0] eq "spare"} {
        dict set used [lindex $line 2] 1
    }
}
close $plan

set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $used $name]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "metal eco: dont_touch on $kept unused spares, cleared on [dict size $used]"

# ======================================================================
# Routing check
# ======================================================================

detailed_route -check_only -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

# ======================================================================
# Results
# ======================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $out/hdr_recon.odb
write_verilog $out/hdr_recon.v

# ======================================================================
# Parasitics
# ======================================================================

# The kit gives M8 and M9 no resistance, as in the release's finish stage.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/hdr_recon.spef
