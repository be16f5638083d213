# ----------------------------------------------------------------------
# views.tcl
# Hand-off LEF and Liberty views, one corner a session
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(VIEW_CORNER)
set out      $::env(VIEWS_DIR)
set macros   {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# ======================================================================
# Views of the corner
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Only this corner's Liberty is loaded, so that each view carries its own
# delays; with several corners loaded every view took the slow ones.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(FINAL_DIR)/hdr_recon.odb
read_spef $::env(FINAL_DIR)/hdr_recon.spef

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

set ::clock_tree_built 1
read_sdc $out/views_$corner.sdc
set_propagated_clock [all_clocks]

# ======================================================================
# Views
# ======================================================================

write_timing_model -library_name hdr_recon_$corner $out/hdr_recon_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $out/hdr_recon.lef
}
