source [file join [file dirname [info script]] func.sdc]

# Synthesis and layout see scan_en free and time the chains at the
# functional rate, so that the shift paths get hold repair from the same tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max [expr {$clk_core_period / 2}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
