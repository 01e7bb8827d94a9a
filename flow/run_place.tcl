set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
source [file join $flow_dir kit.tcl]
set_thread_count 4
foreach lib $kit_libs {
  read_liberty $lib
}
read_db [file join build $design 2_floorplan $design.odb]
set block [ord::get_db_block]

# the constraints' warnings are kept, since a constraint that matches nothing fails the level
set report_dir [file join build $design reports]
file mkdir $report_dir
set sdc_log [file join $report_dir ${design}_sdc.log]
tee -file $sdc_log -quiet [list read_sdc $::env(SDC)]

source [file join $flow_dir netlist.tcl]
source [file join $flow_dir global_place.tcl]
if {[info exists pin_register_macros]} {
  source [file join $flow_dir pin_registers.tcl]
}
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir detail_place.tcl]
source [file join $flow_dir report_place.tcl]

set stage_dir [file join build $design 3_place]
file mkdir $stage_dir
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
