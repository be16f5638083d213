# ----------------------------------------------------------------------
# place.tcl
# Timing-driven placement, scan stitching and repair
# ----------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(BUILD)/scan/hdr_recon.odb
source flow/settings.tcl
source flow/tech_rules.tcl
source flow/outline.tcl

# ======================================================================
# Global placement
# ======================================================================

# The target density is the outline's.
global_placement -timing_driven -density $::outline(place_density)

# ======================================================================
# Spare cells
# ======================================================================

# Spare flops are stitched into the chains with the rest.
source flow/spares.tcl

# ======================================================================
# Scan chains and design repair
# ======================================================================

source flow/scan_stitch.tcl

estimate_parasitics -placement
repair_design

# ======================================================================
# Detailed placement
# ======================================================================

# CI stops after global placement and legalizes nothing.
if {$::env(DETAILED_PLACEMENT)} {
    detailed_placement
    check_placement -verbose
}

# ======================================================================
# Timing at the slow corner
# ======================================================================

estimate_parasitics -placement
set report $::env(PLACE_DIR)/timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report

# ======================================================================
# Results
# ======================================================================

write_db      $::env(PLACE_DIR)/hdr_recon.odb
write_def     $::env(PLACE_DIR)/hdr_recon.def
write_verilog $::env(PLACE_DIR)/hdr_recon.v
