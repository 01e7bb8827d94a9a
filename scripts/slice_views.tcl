set design cfm_top
set corner $::env(CORNER)
set mode $::env(MODE)
array set corner_role {slow slow typ typical fast fast}

# kit views of the corner and the partition's view
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
set partition cfm_quad
source flow/kit.tcl
foreach library $kit_libs {
  read_liberty $library
}
read_db $::env(DB)
read_spef $::env(SPEF)

# routed trees and the mode's constraints
set ::clock_tree_built 1
set env(SIGNOFF_ROLE) $corner_role($corner)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the clock ports of the mode must come out marked as clocks, and no other
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
if {[lsort -unique $clocks] ne [lsort $::env(CLOCKS)]} {
  puts "slice_views: $::env(SDC) clocks [lsort -unique $clocks] in $mode, not $::env(CLOCKS)"
  exit 1
}

write_timing_model -library_name ${design}_${mode}_$corner $::env(OUT)
puts "slice_views: $design $mode $corner written to $::env(OUT)"
