set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
read_db [file join build $design 3_place $design.odb]
set block [ord::get_db_block]
source [file join $flow_dir rc.tcl]
read_constraints
set_dont_use $dont_use_cells

set report_dir [file join build $design reports]
file mkdir $report_dir

source [file join $flow_dir netlist.tcl]
if {$design eq "cfm_top"} {
  source [file join $flow_dir trunk.tcl]
}
source [file join $flow_dir cts.tcl]

set stage cts
source [file join $flow_dir report_stage.tcl]

set stage_dir [file join build $design 4_cts]
file mkdir $stage_dir
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
