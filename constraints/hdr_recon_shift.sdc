# ----------------------------------------------------------------------
# hdr_recon_shift.sdc
# Scan shift mode constraints, ps and fF
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ======================================================================
# Shift clock
# ======================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# ======================================================================
# Control clock
# ======================================================================

# test_mode holds the control clock gate open, so clk_ctrl follows every
# shift pulse.
set ctrl_gate ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match u_clkrst* [get_full_name $cell]]} {
        set ctrl_gate [get_full_name $cell]
    }
}
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk \
    -divide_by 1 [get_pins $ctrl_gate/GCLK]

# ======================================================================
# Uncertainty and derates
# ======================================================================

set_clock_uncertainty -setup 34 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they carry twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ======================================================================
# Mode pins
# ======================================================================

# Test mode on, so that the reset pins drive both domains and the control
# clock gate passes every shift clock pulse.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free with the input budget of the other test pins, so
# that this mode times the capture cycle (scan_en low, every flop and
# clock gate on its functional input) as well as shift, at the same clock.

# ======================================================================
# Port loads
# ======================================================================

set noc_inputs     [get_ports -filter "direction == input"  m_axi_*]
set noc_outputs    [get_ports -filter "direction == output" m_axi_*]
set fabric_inputs  [get_ports -filter "direction == input"  s_axil_*]
set fabric_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set test_inputs    [get_ports {scan_in* scan_en test_mode rst_n ctrl_rst_n}]
set test_outputs   [get_ports scan_out*]

set_load 5  $noc_outputs
set_load 10 $fabric_outputs
set_load 10 $test_outputs

# ======================================================================
# Scan ports (clk)
# ======================================================================

# The tester drives scan data, the mode pins and both resets on the shift
# clock and samples scan_out a fifth of a period before the next edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $test_inputs

set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 2000 $test_inputs
set_input_delay  {*}$core_edge -min 0    $test_inputs
set_output_delay {*}$core_edge -max 2000 $test_outputs
set_output_delay {*}$core_edge -min 0    $test_outputs

# ======================================================================
# NoC port and control clock phase (clk)
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $noc_inputs [get_ports ctrl_phase]]
set_input_delay  {*}$core_edge -max 500 [concat $noc_inputs [get_ports ctrl_phase]]
set_input_delay  {*}$core_edge -min 0   [concat $noc_inputs [get_ports ctrl_phase]]
set_output_delay {*}$core_edge -max 500 $noc_outputs
set_output_delay {*}$core_edge -min 0   $noc_outputs

# ======================================================================
# Register port and interrupt (clk_ctrl)
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $fabric_inputs

set ctrl_edge [at_mean_arrival clk_ctrl]
set_input_delay  {*}$ctrl_edge -max 1100 $fabric_inputs
set_input_delay  {*}$ctrl_edge -min 0    $fabric_inputs
set_output_delay {*}$ctrl_edge -max 1100 $fabric_outputs
set_output_delay {*}$ctrl_edge -min 0    $fabric_outputs
