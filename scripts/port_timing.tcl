# ----------------------------------------------------------------------
# port_timing.tcl
# Block timing of the port paths held against the model
# ----------------------------------------------------------------------

source flow/view_corner.tcl

# Constraints of the Liberty view
read_sdc $::env(VIEWS_DIR)/views_$corner.sdc
set_propagated_clock [all_clocks]

# ======================================================================
# Port paths
# ======================================================================

# NoC and register port bits
set inputs  {m_axi_rdata[0] m_axi_rdata[255] m_axi_arready s_axil_wdata[0] s_axil_awvalid}
set outputs {m_axi_arvalid m_axi_araddr[12] m_axi_wdata[0] s_axil_rdata[0] s_axil_rvalid}

foreach name $inputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
        puts "port path $name $edge input"
        report_checks -path_delay max -${edge}_from $port \
            -format full_clock_expanded -fields {slew cap} -digits 3
        puts "end port path"
    }
}

foreach name $outputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
        puts "port path $name $edge output"
        report_checks -path_delay max -${edge}_to $port \
            -format full_clock_expanded -fields {slew cap} -digits 3
        puts "end port path"
    }
}

# ======================================================================
# Port paths at a macro
# ======================================================================

# The macros have a typical view only, so port arcs that reached one
# would be estimates.
set macros [get_cells -filter "ref_name =~ fake*" *]
set inward  [llength [find_timing_paths -from [all_inputs] -to $macros]]
set outward [llength [find_timing_paths -from $macros -to [all_outputs]]]
puts "port paths at a macro: $inward from inputs, $outward to outputs"
