# setup and hold slack at the driver of each candidate net, on release 1.2's final top

set flow_dir flow
set design cfm_top
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
read_db build/cfm_top/7_eco/cfm_top.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir rc.tcl]
read_spef build/cfm_top/7_eco/cfm_top.spef

set in [open $::env(CANDIDATES)]
set out [open $::env(OUT) w]
foreach line [split [read $in] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line net inst pin
  set found [sta::find_pin $inst/$pin]
  if {$found eq "NULL" || $found eq ""} {
    error "slacks: the timer has no pin $inst/$pin"
  }
  puts $out "$net [get_property $found slack_max] [get_property $found slack_min]"
}
close $in
close $out
