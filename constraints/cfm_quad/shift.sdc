set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# latency and budgets of the role, derived from the routed top
source [file join [file dirname [info script]] budgets.tcl]
set budget [dict get $budgets $role]

# scan_clk, which the top's root mux sends down the same trunk
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_clock_latency -source [dict get $budget latency] [get_clocks scan_clk]

# scan_en 1 shifts every chain and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the reset inactive while it shifts, and the top passes
# the reset pin straight through in test mode.
set_case_analysis 1 [get_ports rst_core_n]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_core]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# every data port, the top's shift budget plus its route to this edge
set inputs [get_ports {scan_in* dev_cap* exp_* cfg_* drn_credit}]
set outputs [all_outputs]
set_input_delay {*}$shift -max [dict get $budget shift_in] $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max [dict get $budget shift_out] $outputs
set_output_delay {*}$shift -min 0.0 $outputs
