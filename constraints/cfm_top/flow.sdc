# crossing hold for the shift repair, see func.sdc
set ::layout_times_crossing_hold 1
source [file join [file dirname [info script]] func.sdc]

# Synthesis and layout see the test pins free and time the chains on the
# functional clocks, so that the shift paths get hold repair from the same
# trees. scan_clk stays undefined here, which keeps one clock on each root
# mux for the tree builder.
unset_case_analysis [get_ports {test_mode scan_en}]

# test_mode is static. The bound keeps its fan-out to the reset and clock
# muxes buffered, and hold means nothing for it.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan enable
set_input_delay {*}$core -max 4.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# scan_en is held by case analysis in both sign-off modes, so its setup
# paths only cost buffers here; its hold paths stay for the shift repair.
set_false_path -setup -from [get_ports scan_en]

# The clk_up chain is shifted by scan_clk in sign-off. Here its ends would
# otherwise be held to the clk_core to clk_up crossing bound.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk_up]
set_false_path -setup -from [get_clocks clk_up] -to [get_ports scan_out*]
