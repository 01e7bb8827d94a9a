set option [dict create {*}$argv]
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out

# libraries, macros last
foreach lib [dict get $option libs] {
  read_liberty $lib
}
foreach lef [dict get $option lef] {
  read_lef $lef
}

set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_dfrbp_2 sg13g2_sdf*
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}

# sources
set files {}
set list_file [open [dict get $option files]]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list_file
if {[dict exists $option blackbox]} {
  foreach box [dict get $option blackbox] {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$files

if {[dict exists $option resets] && [dict get $option resets] ne ""} {
  set_reset_inputs [dict get $option resets]
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

read_sdc -read_dir [dict get $option sdc_dir] [dict get $option sdc]

# kit cells in the wrappers
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set kept {}
foreach cell [get_cells -hierarchical *] {
  if {[dict exists $registers [get_full_name $cell]]} {
    continue
  }
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    lappend kept $cell
  }
}
puts "kit cells held: [llength $kept]"
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/$top.v

# cell counts
set cells [get_cells *]
set flops {}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    lappend flops $cell
  }
}
set buffers [get_cells -filter {is_buffer == 1}]
set ties [get_cells -filter {ref_name =~ sg13g2_tie*}]
set inverters [get_cells -filter {is_inverter == 1}]
set macros [get_cells -filter {is_macro == 1}]
set gates [get_cells -filter {ref_name =~ sg13g2_*lgcp*}]
set logic [expr {[llength $cells] - [llength $buffers] - [llength $ties]}]

set report [open $out/counts.txt w]
puts $report "cells [llength $cells]"
puts $report "logic_cells $logic"
puts $report "buffers [llength $buffers]"
puts $report "ties [llength $ties]"
puts $report "inverters [llength $inverters]"
puts $report "flops [llength $flops]"
puts $report "clock_gates [llength $gates]"
puts $report "macros [llength $macros]"

# flops by instance below the top
set by_block [dict create]
foreach flop $flops {
  set name [get_full_name $flop]
  set block [lindex [split $name .] 0]
  if {$block eq $name} {
    set block top
  }
  dict incr by_block $block
}
puts $report ""
foreach block [lsort [dict keys $by_block]] {
  puts $report "flops $block [dict get $by_block $block]"
}
close $report
