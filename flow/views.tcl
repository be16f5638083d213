# ----------------------------------------------------------------------
# views.tcl
# Hand-off LEF and Liberty views, one corner a session
# ----------------------------------------------------------------------

source flow/view_corner.tcl
set out $::env(VIEWS_DIR)

# ======================================================================
# Constraints of the built tree
# ======================================================================

# The SDC's port drivers would be counted into every arc of the model, so
# the views are written from a copy without them; the integrator's SDC
# adds the real drivers.
set source [open $::env(FLOW_SDC)]
set copy   [open $out/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $source
close $copy

read_sdc $out/views_$corner.sdc
set_propagated_clock [all_clocks]

# ======================================================================
# Views
# ======================================================================

write_timing_model -library_name hdr_recon_$corner $out/hdr_recon_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $out/hdr_recon.lef
}
