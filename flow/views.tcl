set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
source [file join $flow_dir kit.tcl]
set_thread_count 4
foreach lib $kit_libs {
  read_liberty $lib
}
read_db [file join build $design 3_place $design.odb]
read_sdc $::env(SDC)
source $rc_file
estimate_parasitics -placement

set view_dir [file join build $design views]
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner [file join $view_dir ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $design.lef]
}
