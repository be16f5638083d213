# ----------------------------------------------------------------------
# cts.tcl
# Clock tree from the southwest pin, then timing repair
# ----------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(PLACE_DIR)/hdr_recon.odb
source flow/settings.tcl
source flow/clock_cells.tcl
source flow/tech_rules.tcl
source flow/report.tcl

set block [ord::get_db_block]
set out   $::env(CTS_DIR)

# ======================================================================
# Port buffers
# ======================================================================

# Every switching port gets a buffer of its own, which later repairs keep.
# Placement leaves some ports driving or loading logic directly.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# ======================================================================
# Clock gates
# ======================================================================

# The RTL's clock gates are the kit's smallest, in RVT. Every gated branch
# hangs below one, so the deepest paths of the tree run through them. The
# SLVT gate of four times the drive, three sites wider, brought the latest
# register at SS, derated and extracted, from 351 ps (ICGx1 RVT), 338 ps
# (ICGx2 LVT) and 325 ps (ICGx4 LVT, release 1.0) down; with the release
# 1.1 netlist the LVT gate and tree gave 350 ps on sign-off's extraction.
set gate_name   $::clock_gate
set gate_master [[ord::get_db] findMaster $gate_name]
set gate_count  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "cts: $gate_count clock gates to $gate_name"
detailed_placement

# ======================================================================
# Clock tree
# ======================================================================

# Macro clock pins stay on the tree: the builder gives each its own
# buffer and balances it with the registers, where hanging them on the
# nearest register leaf made some 500 ps late.
#
# Leaves route on M2 to M7 and are priced at M5; trunks are priced by the
# M6 and M7 layers that tech_rules.tcl gives them.
set_wire_rc -clock -layer M5

# The clock slew limit of 60 ps is met at the slow corner, at every pin of
# the tree. Without the clock-path limit only register pins were held to
# it, and branch nets across the die reached 100 ps at gate and buffer
# inputs. A lower aim at the registers made the branches longer still.
set_max_transition 60 -clock_path [all_clocks]
# The tree is built of SLVT buffers. Its latest register sits nine cell
# stages from the pin (five levels to the leaf of the ungated tree, the
# gate, two levels below it), and cell delay is about seven tenths of
# its insertion delay; SLVT cells switch faster than LVT at the same
# drive. The tree is some 2% of the instances, against the 35% SLVT limit.
set clock_buffers $::clock_buffers
clock_tree_synthesis \
    -root_buf     $::clock_root_buffer \
    -buf_list     $clock_buffers \
    -no_inverters \
    -max_slew     60 \
    -max_skew     40

# A dont_touch sink stops the tree builder, so the spare flops are
# protected only once the tree stands.
set_dont_touch [get_cells spare_*_dff*]

# ======================================================================
# Constraints on the built tree
# ======================================================================

# Port delays are set against the mean register arrival, which the SDC
# reads only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

file mkdir $out/tree
stage_report tree $out/tree

# ======================================================================
# Timing repair
# ======================================================================

# Hold is repaired at both corners together; the delay cells serve the
# 50 ps hold of the macro inputs.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# ======================================================================
# Detailed placement
# ======================================================================

detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report cts $out

# ======================================================================
# Results
# ======================================================================

write_db  $out/hdr_recon.odb
write_def $out/hdr_recon.def
