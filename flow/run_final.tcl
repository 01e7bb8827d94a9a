set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
read_db [file join build $design 5_route $design.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $flow_dir rc.tcl]

set report_dir [file join build $design reports]
set stage_dir [file join build $design 6_final]
file mkdir $report_dir $stage_dir

source [file join $flow_dir finish.tcl]
