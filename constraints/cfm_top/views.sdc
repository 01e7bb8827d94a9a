# scan_clk, which every root mux passes once test_mode is free
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_clock_groups -physically_exclusive -group {clk_core clk_cfg clk_up} -group {scan_clk}
