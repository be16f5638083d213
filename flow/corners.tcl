# ----------------------------------------------------------------------
# corners.tcl
# Slow and fast views for the back-end stages
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# ======================================================================
# Physical views
# ======================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# ======================================================================
# Timing views
# ======================================================================

# Setup is judged at SS and hold at both SS and FF. The macros have one
# typical view, which serves both corners under the SDC's wider derate.
define_corners slow fast

foreach {corner code} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
