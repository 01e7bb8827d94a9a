set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
read_db [file join build $design 4_cts $design.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $flow_dir rc.tcl]
estimate_parasitics -placement
read_constraints
set_dont_use $dont_use_cells

set report_dir [file join build $design reports]
set stage_dir [file join build $design 5_route]
file mkdir $report_dir $stage_dir

source [file join $flow_dir route.tcl]

set stage route
source [file join $flow_dir report_stage.tcl]
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
