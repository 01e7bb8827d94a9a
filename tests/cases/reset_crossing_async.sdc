create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_cfg -period 16.666 [get_ports clk_cfg]

set_input_delay -clock clk_cfg 2.0 [get_ports d_in]
set_output_delay -clock clk_cfg 2.0 [get_ports q_out]
set_max_delay 16.666 -from [get_ports rst_cfg_n]
