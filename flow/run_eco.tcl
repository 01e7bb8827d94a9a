set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
read_db [file join build $design 6_final $design.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $flow_dir rc.tcl]
set final_dir [file join build $design 6_final]
read_corner_spefs $final_dir
read_constraints
read_corner_spefs $final_dir
set_dont_use $dont_use_cells

set stage_dir [file join build $design 7_eco]
set report_dir [file join $stage_dir reports]
file mkdir $report_dir

source [file join $flow_dir eco.tcl]
