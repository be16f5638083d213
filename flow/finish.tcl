# ----------------------------------------------------------------------
# finish.tcl
# Fill, final checks and the sign-off views
# ----------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(ROUTE_DIR)/hdr_recon_eco.odb
set ::clock_tree_built 1
source flow/settings.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set out   $::env(FINAL_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ======================================================================
# Fill
# ======================================================================

# Plain fillers of every threshold voltage, since the placer matches the
# implant of the neighbours. Decap cells placed after routing can break
# the spacing to wires that already stand.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ======================================================================
# Final checks
# ======================================================================

detailed_route -check_only -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

# ======================================================================
# Results
# ======================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $out/hdr_recon.odb
write_def     $out/hdr_recon.def
write_verilog $out/hdr_recon.v
write_sdc     $out/hdr_recon.sdc

# ======================================================================
# Supply straps
# ======================================================================

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ======================================================================
# Parasitics and timing
# ======================================================================

extract_parasitics -ext_model_file $rules
write_spef $out/hdr_recon.spef
extract_parasitics -for_timing -ext_model_file $rules
stage_report final $out
