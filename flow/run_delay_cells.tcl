set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
set stage_dir $::env(STAGE_DIR)
read_db [file join $stage_dir $design.odb]
puts "read [file join $stage_dir $design.odb]"
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $flow_dir rc.tcl]

# extracted wires where the stage has them
if {[file exists [file join $stage_dir ${design}_slow.spef]]} {
  read_corner_spefs $stage_dir
  read_constraints
  read_corner_spefs $stage_dir
} else {
  estimate_parasitics -placement
  read_constraints
}

set stage [file tail $stage_dir]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source [file join $flow_dir delay_cells.tcl]
