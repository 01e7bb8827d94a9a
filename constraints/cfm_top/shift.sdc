# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test_mode 1 puts scan_clk on every root mux, so that it clocks all three
# trees and the partitions, and passes the reset pins through the
# synchronisers.
set_case_analysis 1 [get_ports test_mode]

# scan_en 1 shifts every chain and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets inactive while it shifts, since in test mode
# the pins reach the registers directly.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_up_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_cfg clk_up scan_clk}]
set_load 0.020 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival scan_clk]

# scan chains, and the functional ports whose registers shift with them
set inputs [get_ports {scan_in* dev_cap* exp_* up_ready axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set outputs [all_outputs]
set_input_delay {*}$shift -max 10.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 10.0 $outputs
set_output_delay {*}$shift -min 0.0 $outputs
