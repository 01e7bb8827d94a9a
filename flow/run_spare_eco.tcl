set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
set start_dir [file join build $design 7_eco]
read_db [file join $start_dir $design.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir rc.tcl]
read_spef [file join $start_dir $design.spef]
set_dont_use $dont_use_cells

set stage_dir [file join build $design 8_spare_eco]
set report_dir [file join $stage_dir reports]

# A refused patch must not leave the outputs and reports of an earlier one behind.
foreach suffix {odb def v spef gds} {
  file delete [file join $stage_dir $design.$suffix]
}
file delete -force $report_dir
file mkdir $report_dir

source [file join $flow_dir spare_eco.tcl]
