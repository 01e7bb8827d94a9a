set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
set_thread_count 4
source [file join $flow_dir corners.tcl]
read_db [file join build $design 7_eco $design.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $flow_dir rc.tcl]
set layout_dir [file join build $design 7_eco]
read_corner_spefs $layout_dir
read_constraints
read_corner_spefs $layout_dir

proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "trunk: no rising clk_core arrival at $pin"
  }
  return [list $early $late]
}

# partitions from west to east with the region gates that drive them
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

set report [file join build $design reports ${design}_trunk.rpt]
set channel [open $report w]
set failures 0
puts $channel [format "%-8s %-44s %8s %8s %8s" corner pin early late spread]
foreach corner {slow fast} {
  set pin_late {}
  foreach quad $partitions {
    set clock_pin [$quad findITerm $partition_clock_pin]
    set gate {}
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    foreach iterm [list [$gate findITerm CLK] $clock_pin] {
      lassign [rise_arrival [sta::db_to_sta_pin $iterm] $corner] early late
      set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      puts $channel [format "%-8s %-44s %8.3f %8.3f" $corner $name $early $late]
    }
    lappend pin_late $late
  }
  set spread [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]
  set registers [mean_clock_arrival clk_core $corner]
  puts $channel [format "%-8s %-44s %8s %8s %8.3f" $corner "partition pins" "" "" $spread]
  puts $channel [format "%-8s %-44s %8s %8.3f" $corner "top registers, mean" "" $registers]
  if {$spread > $partition_pin_spread} {
    puts $channel "FAIL $corner: partition clock pins $spread ns apart, over $partition_pin_spread ns"
    incr failures
  }
}

# layers of the trunk's wires
puts $channel ""
foreach name {clock_trunk_channel clock_trunk_band clock_band_west clock_band_east} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts $channel "FAIL $name: not routed"
    incr failures
    continue
  }
  array unset length
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set step [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double([$block getDbUnitsPerMicron])}]
        set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
      }
      set last [lrange $point 0 1]
    }
  }
  set parts [lmap layer [lsort [array names length]] {format "%s %.0f um" $layer $length($layer)}]
  puts $channel "$name: [join $parts {, }]"
}
close $channel

set channel [open $report]
puts [string trim [read $channel]]
close $channel
if {$failures} {
  error "trunk: $failures failures, see $report"
}
