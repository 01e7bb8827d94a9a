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
set_max_delay -ignore_clock_latency $clk_core_period -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan enable
set_input_delay {*}$core -max [expr {$clk_core_period / 2}] [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# scan_en is held by case analysis in both sign-off modes, so its setup
# paths only cost buffers here; its hold paths stay for the shift repair.
set_false_path -setup -from [get_ports scan_en]

# The clk_up chain is shifted by scan_clk in sign-off. Here its ends would
# otherwise be held to the clk_core to clk_up crossing bound.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk_up]
set_false_path -setup -from [get_clocks clk_up] -to [get_ports scan_out*]

# The partition's port budgets bound the top's side of every pin of each copy
# (constraints chapter, Budgets). The partition is closed against them, but its
# timing views give the top its actual pin times, and without the bounds the
# top's repairs and power recovery spend whatever the views leave, so that the
# top took more of the cycle than the partition had left it. Each output of a
# copy starts a path at the latest time that its budget allows, and each input
# ends one at the latest arrival that its budget assumes, both counted from the
# mean clock arrival at the partition's registers: the copy's clk_core pin plus
# the figure measured beside the partition's views. The figures are those of the
# corner's role, as late bounds alone.
if {[info exists ::partition] && [llength [get_cells -quiet {u_quad0 u_quad1 u_quad2 u_quad3}]] == 4} {
  set quad_role slow
  if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set quad_role $::env(SIGNOFF_ROLE)
  }
  source [file join [file dirname [info script]] .. cfm_quad budgets.tcl]
  set registers_file [file join build $::partition views ${::partition}_registers.tcl]
  if {![file readable $registers_file]} {
    error "flow.sdc: $registers_file is missing; make the partition's views first"
  }
  source $registers_file
  set quad_budget [dict get $budgets $quad_role]
  # Before the clock tree every register is clocked at the ideal edge, the
  # partition's too.
  set quad_registers 0.0
  if {[info exists ::clock_tree_built]} {
    set quad_registers [dict get $partition_registers $quad_role]
  }
  set quad_period $clk_core_period
  set quad_setup_uncertainty $clk_core_setup_uncertainty
  # tighter than the budget by this much, for the difference between these
  # views and the flat timing that the budget check reads
  set quad_bound_margin 0.03
  set quad_outputs {dev_hold {dev_hold*} drn_record {drn_valid drn_dev* drn_data*} evt {evt_*} scan_out {scan_out*}}
  set quad_inputs {dev_cap {dev_cap*} exp {exp_*} cfg {cfg_*} rst_core_n {rst_core_n} drn_credit {drn_credit} scan_in {scan_in*}}
  foreach copy {u_quad0 u_quad1 u_quad2 u_quad3} {
    set reference [list -clock clk_core -reference_pin [get_pins $copy/clk_core]]
    foreach {group patterns} $quad_outputs {
      set start [expr {$quad_period + $quad_registers - [dict get $quad_budget $group] + $quad_bound_margin}]
      set_input_delay {*}$reference -max $start [get_pins [lmap pattern $patterns {string cat $copy/ $pattern}]]
    }
    foreach {group patterns} $quad_inputs {
      set end [expr {$quad_period - $quad_setup_uncertainty - $quad_registers - [dict get $quad_budget $group] + $quad_bound_margin}]
      set_output_delay {*}$reference -max $end [get_pins [lmap pattern $patterns {string cat $copy/ $pattern}]]
    }
  }
}
