set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# latency and budgets of the role, derived from the routed top
source [file join [file dirname [info script]] budgets.tcl]
set budget [dict get $budgets $role]

# clk_core
set clk_core_period 7.5
set clk_core_setup_uncertainty 0.25
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup $clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# the top's trunk, from the north clock pin through the root mux and the
# region gate to this pin
set_clock_latency -source [dict get $budget latency] [get_clocks clk_core]

# scan_en 0 selects the functional data input of every scan flop and leaves
# the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]

# capture words and hold flags
set_input_delay {*}$core -max [dict get $budget dev_cap] [get_ports dev_cap*]
set_input_delay {*}$core -min 0.0 [get_ports dev_cap*]
set_output_delay {*}$core -max [dict get $budget dev_hold] [get_ports dev_hold*]
set_output_delay {*}$core -min 0.0 [get_ports dev_hold*]

# expected stream from the top's input register
set_input_delay {*}$core -max [dict get $budget exp] [get_ports exp_*]
set_input_delay {*}$core -min 0.0 [get_ports exp_*]

# configuration from the top's shadow registers
set_input_delay {*}$core -max [dict get $budget cfg] [get_ports cfg_*]
set_input_delay {*}$core -min 0.0 [get_ports cfg_*]

# records to the drain arbiter, credits back
set_output_delay {*}$core -max [dict get $budget drn_record] [get_ports {drn_valid drn_dev* drn_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {drn_valid drn_dev* drn_data*}]
set_input_delay {*}$core -max [dict get $budget drn_credit] [get_ports drn_credit]
set_input_delay {*}$core -min 0.0 [get_ports drn_credit]

# events to the counters
set_output_delay {*}$core -max [dict get $budget evt] [get_ports evt_*]
set_output_delay {*}$core -min 0.0 [get_ports evt_*]

# core reset, released by the top's synchroniser
set_input_delay {*}$core -max [dict get $budget rst_core_n] [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# scan ports, which the chains use only in shift
set_input_delay {*}$core -max [dict get $budget scan_in] [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max [dict get $budget scan_out] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
