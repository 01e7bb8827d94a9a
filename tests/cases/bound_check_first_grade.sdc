create_clock -name clk_core -period 7.500000 [get_ports {clk_core}]
create_clock -name clk_cfg -period 15.000000 [get_ports {clk_cfg}]
create_clock -name clk_up -period 10.000000 [get_ports {clk_up}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_core}]\
    -to [get_clocks {clk_up}] 8.333000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk_up}]\
    -to [get_clocks {clk_core}] 7.500000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_cfg_n}] 15.000000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_up_n}] 10.000000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_core_n}] 7.500000
