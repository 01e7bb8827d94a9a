set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
source [file join $flow_dir kit.tcl]
set_thread_count 4
foreach lef $kit_lefs {
  read_lef $lef
}
foreach lib $kit_libs {
  read_liberty $lib
}

source [file join $flow_dir floorplan.tcl]
source [file join $flow_dir macros.tcl]
source [file join $flow_dir pins.tcl]

# scan flops and spares go in before the grid, so that its global connection finds their supply pins
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir spares.tcl]
source [file join $flow_dir pdn.tcl]

set stage_dir [file join build $design 2_floorplan]
file mkdir $stage_dir
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
