# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of hdr_recon at the slow corner
# ----------------------------------------------------------------------

# Environment from tools.mk: PLATFORM_DIR, RTL_FILES, SDC_FILE, SYNTH_DIR,
# SYNTH_THREADS.
set platform $::env(PLATFORM_DIR)
set out      $::env(SYNTH_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ======================================================================
# Libraries
# ======================================================================

# LVT cells first, since the first library sets the units, then SLVT and
# the RVT sequential library for the instantiated clock gates.
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ======================================================================
# Cell choice
# ======================================================================

# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells and clock gates
# come in later or by instance only. The RVT library serves the
# instantiated gates alone.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*
    *_ASAP7_75t_R
}

# SLVT counts as larger than LVT by this share, to keep it under a third
# of the instances.
set_layout_estimate -figures {leak_price 0.25}

set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# ======================================================================
# Design
# ======================================================================

read_rtl -top hdr_recon {*}$::env(RTL_FILES)
set_keep_hierarchy hdr_fetch hdr_luma hdr_me hdr_comp hdr_merge hdr_regs hdr_clkrst hdr_revision

# Registers pair by name and polarity with the RTL for the equivalence
# and sign-off checks.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A clock gate whose enable is held open would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# The register map revision ties stay cells of their own for a metal change.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*" *]

# ======================================================================
# Synthesis
# ======================================================================

synthesize -effort medium -stages $out/stages

report_results                > $out/results.rpt
report_cell_usage             > $out/cells_by_unit.rpt
report_cell_usage -flat       > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20  > $out/paths.rpt

write_netlist -flat -paths $out/hdr_recon.v
