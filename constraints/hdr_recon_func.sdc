# ----------------------------------------------------------------------
# hdr_recon_func.sdc
# Functional mode constraints of both grades, ps and fF
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The grade's SDC sets core_period before it reads this file. External
# delays and uncertainty are absolute and the same at every grade.

# ======================================================================
# Core clock
# ======================================================================

create_clock -name clk -period $core_period [get_ports clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# ======================================================================
# Control clock
# ======================================================================

# The gate in the clock and reset unit passes every other core pulse, so
# clk_ctrl rises with clk at 0 and falls half a core period later.
set ctrl_gate ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    if {[string match u_clkrst* [get_full_name $cell]]} {
        set ctrl_gate [get_full_name $cell]
    }
}
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins $ctrl_gate/GCLK]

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

# Scan and test mode are off in functional mode. The layout flow removes
# these two lines again so that repair also sees the shift paths.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Port loads
# ======================================================================

set noc_inputs     [get_ports -filter "direction == input"  m_axi_*]
set noc_outputs    [get_ports -filter "direction == output" m_axi_*]
set fabric_inputs  [get_ports -filter "direction == input"  s_axil_*]
set fabric_outputs [get_ports -filter "direction == output" {s_axil_* irq}]

set_load 5  $noc_outputs
set_load 10 $fabric_outputs
set_load 10 [get_ports scan_out*]

# ======================================================================
# NoC port (clk)
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $noc_inputs

set core_edge [at_mean_arrival clk]
set_input_delay  {*}$core_edge -max 500 $noc_inputs
set_input_delay  {*}$core_edge -min 0   $noc_inputs
set_output_delay {*}$core_edge -max 500 $noc_outputs
set_output_delay {*}$core_edge -min 0   $noc_outputs

# ======================================================================
# Control clock phase (clk)
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports ctrl_phase]
set_input_delay {*}$core_edge -max 500 [get_ports ctrl_phase]
set_input_delay {*}$core_edge -min 0   [get_ports ctrl_phase]

# ======================================================================
# Register port and interrupt (clk_ctrl)
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $fabric_inputs

set ctrl_edge [at_mean_arrival clk_ctrl]
set_input_delay  {*}$ctrl_edge -max 1100 $fabric_inputs
set_input_delay  {*}$ctrl_edge -min 0    $fabric_inputs
set_output_delay {*}$ctrl_edge -max 1100 $fabric_outputs
set_output_delay {*}$ctrl_edge -min 0    $fabric_outputs

# ======================================================================
# Resets
# ======================================================================

# Synchronizer clears
set sync_clears {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ DFFASR*" *] {
    if {[string match u_clkrst* [get_full_name $cell]]} {
        lappend sync_clears [get_full_name $cell]/RESETN
    }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n ctrl_rst_n}]

# Both resets are asynchronous and reach only the clears of their two-flop
# synchronizers. Assertion is bounded to one core period, so that it
# reaches both stages of a synchronizer in the same cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ctrl_rst_n}] -to [get_pins $sync_clears]
# Hold is not checked on an asynchronous clear from a pin.
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}] -to [get_pins $sync_clears]

# ======================================================================
# Test ports (clk)
# ======================================================================

# Scan data and scan_en are held or ignored in functional mode, but keep
# core-clock budgets, so that every port is timed in both modes and the
# layout repairs the scan and enable paths at the core period. test_mode
# gets none: it is static, and its reset bypass would otherwise time the
# port straight to the ready outputs.
set test_inputs  [get_ports {scan_in* scan_en}]
set test_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $test_inputs
set_input_delay  {*}$core_edge -max 500 $test_inputs
set_input_delay  {*}$core_edge -min 0   $test_inputs
set_output_delay {*}$core_edge -max 500 $test_outputs
set_output_delay {*}$core_edge -min 0   $test_outputs
