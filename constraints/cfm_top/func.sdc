# clk_core
set clk_core_period 7.5
set clk_core_setup_uncertainty 0.25
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup $clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cfg, from the same source at half the rate. Its period is exactly two
# clk_core periods, so the rising edges stay aligned.
set clk_cfg_period [expr {2 * $clk_core_period}]
create_clock -name clk_cfg -period $clk_cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.50 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# clk_up
set clk_up_period 10.0
create_clock -name clk_up -period $clk_up_period [get_ports clk_up]
set_clock_uncertainty -setup 0.30 [get_clocks clk_up]
set_clock_uncertainty -hold 0.05 [get_clocks clk_up]

# test_mode 0 selects the functional clock at each root mux and the
# synchronised resets.
set_case_analysis 0 [get_ports test_mode]

# scan_en 0 selects the functional data input of every scan flop and leaves
# the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]
set config [at_mean_arrival clk_cfg]
set upload [at_mean_arrival clk_up]

# capture words and hold flags
set_input_delay {*}$core -max 3.3 [get_ports dev_cap*]
set_input_delay {*}$core -min 0.0 [get_ports dev_cap*]
set_output_delay {*}$core -max 3.75 [get_ports dev_hold*]
set_output_delay {*}$core -min 0.0 [get_ports dev_hold*]

# expected stream
set_input_delay {*}$core -max 4.2 [get_ports exp_*]
set_input_delay {*}$core -min 0.0 [get_ports exp_*]

# upload port
set_output_delay {*}$upload -max 4.0 [get_ports {up_data* up_valid}]
set_output_delay {*}$upload -min 0.0 [get_ports {up_data* up_valid}]
set_input_delay {*}$upload -max 4.5 [get_ports up_ready]
set_input_delay {*}$upload -min 0.0 [get_ports up_ready]

# AXI4-Lite
set axil_inputs [get_ports {axil_awaddr* axil_awvalid axil_wdata* axil_wstrb* axil_wvalid axil_bready axil_araddr* axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp* axil_bvalid axil_arready axil_rdata* axil_rresp* axil_rvalid}]
set_input_delay {*}$config -max 8.3 $axil_inputs
set_input_delay {*}$config -min 0.0 $axil_inputs
set_output_delay {*}$config -max 8.3 $axil_outputs
set_output_delay {*}$config -min 0.0 $axil_outputs

# The reset pins are asynchronous and reach only their synchronisers here.
# Each route is bounded to one period of its own clock, and hold is dropped
# because the two stages retime the release.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $clk_cfg_period -from [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency $clk_up_period -from [get_ports rst_up_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_up_n}]

# The upload FIFO's Gray pointers, its flush handshake and the core reset
# state cross between clk_core and clk_up through two-stage synchronisers.
# Each path is bounded to one clk_core period, so that every bit of a pointer
# lands within one cycle of either clock, and hold is dropped between the
# unrelated clocks. The layout keeps hold on these paths, because in shift
# both trees carry scan_clk and the same paths are timed from one edge.
set_max_delay -ignore_clock_latency $clk_core_period -from [get_clocks clk_core] -to [get_clocks clk_up]
set_max_delay -ignore_clock_latency $clk_core_period -from [get_clocks clk_up] -to [get_clocks clk_core]
if {![info exists ::layout_times_crossing_hold]} {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_up]
  set_false_path -hold -from [get_clocks clk_up] -to [get_clocks clk_core]
}

# scan ports, which the chains use only in shift. Each takes the clock of
# the domain its chain stitches (chain 0 clk_cfg, chain 5 clk_up, the rest
# clk_core), so a chain end is never a crossing in this mode.
set scan_core_in {}
set scan_core_out {}
for {set index 1} {$index < 30} {incr index} {
  if {$index != 5} {
    lappend scan_core_in [get_ports "scan_in\[$index\]"]
    lappend scan_core_out [get_ports "scan_out\[$index\]"]
  }
}
set_input_delay {*}$core -max [expr {$clk_core_period / 2}] $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max [expr {$clk_core_period / 2}] $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out
set_input_delay {*}$config -max [expr {$clk_cfg_period / 2}] [get_ports {scan_in[0]}]
set_input_delay {*}$config -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$config -max [expr {$clk_cfg_period / 2}] [get_ports {scan_out[0]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$upload -max 4.5 [get_ports {scan_in[5]}]
set_input_delay {*}$upload -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$upload -max 4.5 [get_ports {scan_out[5]}]
set_output_delay {*}$upload -min 0.0 [get_ports {scan_out[5]}]
