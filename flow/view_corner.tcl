# ----------------------------------------------------------------------
# view_corner.tcl
# Final layout and parasitics at one corner
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set corner   $::env(VIEW_CORNER)
set macros   {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# ======================================================================
# Physical views
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ======================================================================
# Timing views of the corner
# ======================================================================

# Only this corner's Liberty is loaded, so that each view carries its own
# delays; with several corners loaded every view took the slow ones. The
# macros have one typical view, which serves every corner.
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

# ======================================================================
# Layout
# ======================================================================

read_db $::env(FINAL_DIR)/hdr_recon.odb
read_spef $::env(FINAL_DIR)/hdr_recon.spef
set ::clock_tree_built 1
