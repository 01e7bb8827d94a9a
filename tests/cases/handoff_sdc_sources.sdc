# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]

# latency and budgets, from a file beside this one
source [file join [file dirname [info script]] budgets.tcl]
