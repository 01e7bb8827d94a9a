set dbu [$block getDbUnitsPerMicron]

# new cells go near their target and are legalised with the rest, then fixed
proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  $driver connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

# root mux behind the clk_core pin
set pin_net [[$block findBTerm clk_core] getNet]
set root_mux NULL
foreach iterm [$pin_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "A0"} {
    set root_mux [$iterm getInst]
  }
}
if {$root_mux eq "NULL"} {
  error "trunk: no clock mux behind clk_core"
}
set root_net [[$root_mux findITerm X] getNet]

# partitions from west to east, each with the region gate that drives its clock pin
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set region_gates {}
set taps {}
foreach quad $partitions {
  set clock_pin [$quad findITerm $partition_clock_pin]
  set gate [[driver_of [$clock_pin getNet]] getInst]
  if {![string match *gcp* [[$gate getMaster] getName]] || [[[$gate findITerm CLK] getNet] getName] ne [$root_net getName]} {
    error "trunk: [$quad getName] is not clocked by a region gate on the root net"
  }
  set box [$clock_pin getBBox]
  lappend region_gates $gate
  lappend taps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set half [expr {[llength $partitions] / 2}]

# the channel between the two middle partitions
set west_box [[lindex $partitions [expr {$half - 1}]] getBBox]
set east_box [[lindex $partitions $half] getBBox]
set channel_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
set partition_bottom [expr {[$west_box yMin] / double($dbu)}]
set partition_top [expr {[$west_box yMax] / double($dbu)}]
set band_y [expr {([[$block getCoreArea] yMin] / double($dbu) + $partition_bottom) / 2.0}]

# trunk: a buffer at each mouth of the channel and one wire between them; the
# router puts it on Metal4, since closing the lower layers in the channel
# detoured the nets that cross it
set north [add_cell $trunk_buffer clock_trunk_north $channel_x [expr {$partition_top + $trunk_mouth_offset}]]
set south [add_cell $trunk_buffer clock_trunk_south $channel_x $band_y]
[$north findITerm A] connect $root_net
set channel_net [add_net clock_trunk_channel [$north findITerm X] [list [$south findITerm A]]]

# balanced branches in the south band, one tap under each partition clock pin
set branch_loads {}
set trunk_nets [list $channel_net]
foreach side {west east} first [list 0 $half] {
  set last [expr {$first + $half - 1}]
  set branch_x [expr {([lindex $taps $first] + [lindex $taps $last]) / 2.0}]
  set branch [add_cell $branch_buffer clock_branch_$side $branch_x $band_y]
  lappend branch_loads [$branch findITerm A]
  set gate_pins {}
  for {set index $first} {$index <= $last} {incr index} {
    set gate [lindex $region_gates $index]
    $gate setLocation [expr {round([lindex $taps $index] * $dbu)}] [expr {round(($partition_bottom - $gate_offset) * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend gate_pins [$gate findITerm CLK]
  }
  lappend trunk_nets [add_net clock_band_$side [$branch findITerm X] $gate_pins]
}
lappend trunk_nets [add_net clock_trunk_band [$south findITerm X] $branch_loads]

# the top's own sinks hang on a root buffer of their own beside the mux
set own_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$iterm ne [$root_mux findITerm X] && $inst ne $north && $inst ni $region_gates} {
    lappend own_loads $iterm
  }
}
lassign [$root_mux getLocation] mux_x mux_y
set own_root [add_cell $own_root_buffer clock_own_root [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) - $row_height}]]
[$own_root findITerm A] connect $root_net
set own_net [add_net clock_own_tree [$own_root findITerm X] $own_loads]

detailed_placement
foreach inst [concat [list $north $south $own_root] [lmap pin $branch_loads {$pin getInst}] $region_gates] {
  $inst setPlacementStatus FIRM
}

# Trunk nets are wide and widely spaced, so that crosstalk and width variation stay small on the long runs.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "trunk: channel at x %.2f um from %.2f to %.2f um, taps at %s um" $channel_x $partition_top $band_y [join [lmap tap $taps {format %.2f $tap}] " "]]

# The tree builder keeps the trunk as built and balances the rest of the clock against it, the
# partitions' registers by their views' latency included.
set_dont_touch [get_cells [lmap inst [concat [list $north $south] [lmap pin $branch_loads {$pin getInst}] $region_gates] {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_nets [lmap gate $region_gates {[[$gate findITerm GCLK] getNet] getName}]]
set root_muxes(clk_core) $root_mux
foreach port {clk_cfg clk_up} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A0"} {
      set root_muxes($port) [$iterm getInst]
    }
  }
}

# The tree builder would otherwise copy the root muxes and split their loads.
foreach port [array names root_muxes] {
  set_dont_touch [get_cells [$root_muxes($port) getName]]
}

# clk_cfg's and clk_up's trees hang on root buffers behind their muxes, so that delay added there
# counts in shift too
foreach port {clk_cfg clk_up} {
  set name [string map {clk_ clock_} $port]
  set mux_net [[$root_muxes($port) findITerm X] getNet]
  set loads [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$root_muxes($port) getLocation] x y
  set root [add_cell $own_root_buffer ${name}_root [expr {$x / double($dbu)}] [expr {$y / double($dbu) - $row_height}]]
  [$root findITerm A] connect $mux_net
  add_net ${name}_tree [$root findITerm X] $loads
}
detailed_placement
set_dont_touch [get_cells {clock_cfg_root clock_up_root}]

# each clock pin meets a buffer ahead of its mux
foreach port [lsort [array names root_muxes]] {
  lassign [$root_muxes($port) getLocation] x y
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer -buffer_name ${port}_input \
    -net_name ${port}_buffered -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
