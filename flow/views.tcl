set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
source [file join $flow_dir kit.tcl]
set_thread_count 4
foreach lib $kit_libs {
  read_liberty $lib
}
read_db [file join $::env(LAYOUT_DIR) $design.odb]

# the corner's own parasitics, read around the constraints as in the flow's stages
set spef [file join $::env(LAYOUT_DIR) [expr {$corner eq "typ" ? "$design.spef" : "${design}_$corner.spef"}]]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set view_dir [file join build $design views]
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner [file join $view_dir ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir ${design}_raw.lef]
}
