# Setup at slow and hold at fast, each with its own cell, sram and partition views. Each corner is the
# one scene of a functional mode of its own, because the partition's SDC takes the clock latency and
# port budgets of the corner's role, as sign-off's session at that corner does. A level with a shift
# mode gets its scenes from the start too, so that they take the same wire values and parasitics.
foreach corner {slow fast} {
  source [file join $flow_dir kit.tcl]
  foreach lib $kit_libs {
    read_liberty $lib
  }
  set corner_libraries($corner) $kit_libs
}
foreach corner {slow fast} {
  set_mode func_$corner
  define_scene $corner -mode func_$corner -liberty $corner_libraries($corner)
}
if {[info exists shift_sdc]} {
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
  }
}
set_mode func_slow

# Reads the level's SDC into each corner's functional mode, and the shift constraints once the tree
# is built. Behind the tree it must come after the parasitics, because at_mean_arrival picks its
# reference register from the arrivals that they give.
proc read_constraints {} {
  global flow_dir
  set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
  foreach corner {slow fast} {
    set ::env(SIGNOFF_ROLE) $corner
    set_mode func_$corner
    read_sdc -mode func_$corner $::env(SDC)
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
  }
  if {$role eq ""} {
    unset ::env(SIGNOFF_ROLE)
  } else {
    set ::env(SIGNOFF_ROLE) $role
  }
  uplevel #0 [list source [file join $flow_dir modes.tcl]]
  set_mode func_slow
}
