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
# The grade's SDC sources the shared functional file, which is copied in
# its place.
proc copy_without_drivers {path copy} {
    set source [open $path]
    set lines  [split [read $source] "\n"]
    close $source
    foreach line $lines {
        if {[regexp {^source (constraints/\S+\.sdc)$} $line -> shared]} {
            copy_without_drivers $shared $copy
        } elseif {![string match "set_driving_cell *" $line]} {
            puts $copy $line
        }
    }
}

set copy [open $out/views_$corner.sdc w]
copy_without_drivers $::env(FLOW_SDC) $copy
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
