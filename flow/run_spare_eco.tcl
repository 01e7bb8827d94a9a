set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
set start_dir [file join build $design 7_eco]
read_db [file join $start_dir $design.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $flow_dir rc.tcl]
read_corner_spefs $start_dir
read_constraints
read_corner_spefs $start_dir
set_dont_use $dont_use_cells

set stage_dir [file join build $design 8_spare_eco]
set report_dir [file join $stage_dir reports]

# A refused patch must not leave the outputs and reports of an earlier one behind.
foreach name [list $design.odb $design.def $design.v $design.spef ${design}_slow.spef ${design}_fast.spef $design.gds] {
  file delete [file join $stage_dir $name]
}
file delete -force $report_dir
file mkdir $report_dir

source [file join $flow_dir spare_eco.tcl]
