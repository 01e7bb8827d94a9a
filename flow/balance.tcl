# mean of early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "balance: no rising $clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# late rising slew at a pin
proc rise_slew {pin corner} {
  with_output_to_variable text [list report_slews -corner $corner $pin]
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "balance: no rising slew at $pin"
  }
  return $late
}

# the partition's clock tree paths from its view, as index and min and max rise values
proc view_tables {corner} {
  set channel [open [file join build $::partition views ${::partition}_$corner.lib]]
  set text [read $channel]
  close $channel
  set tables {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
      error "balance: the $corner view has no $kind clock tree latency"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $template]
    if {![regexp $pattern $text -> index]} {
      error "balance: the $corner view's template $template is not a slew table"
    }
    dict set tables index [split $index ,]
    dict set tables $kind [split $values ,]
  }
  return $tables
}

proc interpolate {index values at} {
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && [lindex $index $i] < $at} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
}

# mean register arrival inside the partitions: the arrival at each clock pin plus the middle of its
# view's earliest and latest register at the slew that reaches the pin
proc mean_partition_arrival {corner} {
  set tables $::view_tables($corner)
  set sum 0.0
  foreach quad $::partitions {
    set pin [$quad getName]/$::partition_clock_pin
    set slew [rise_slew $pin $corner]
    set inside [expr {([interpolate [dict get $tables index] [dict get $tables min] $slew] + \
      [interpolate [dict get $tables index] [dict get $tables max] $slew]) / 2.0}]
    set sum [expr {$sum + [rise_arrival $pin clk_core $corner] + $inside}]
  }
  return [expr {$sum / [llength $::partitions]}]
}

# Delay cells go ahead of a root until the arrival that the measure gives meets the target at the slow corner.
proc pad_root {measure load_pin target name} {
  set inst [$load_pin getInst]
  lassign [$inst getLocation] x y
  for {set count 0} {$count < $::balance_limit} {incr count} {
    set gap [expr {$target - [{*}$measure]}]
    if {$gap < $::balance_tolerance} {
      break
    }
    set cell [expr {$gap > $::long_delay ? $::long_delay_cell : $::short_delay_cell}]
    set net [$load_pin getNet]
    insert_buffer -net [$net getName] -load_pins [list [$inst getName]/[[$load_pin getMTerm] getName]] -buffer_cell $cell \
      -buffer_name ${name}_$count -net_name ${name}_wire_$count -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    set_dont_touch [[driver_of [$load_pin getNet]] getInst]
    estimate_parasitics -placement
  }
  puts [format "balance: %s %.3f ns against %.3f ns after %d delay cells" $name [{*}$measure] $target $count]
}

proc root_input {name} {
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

foreach corner {slow fast} {
  set view_tables($corner) [view_tables $corner]
}
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "balance: %s partitions %.3f clk_core %.3f ns before padding" $corner [mean_partition_arrival $corner] [mean_clock_arrival clk_core $corner]]
}

# mean arrival at the partitions' clock pins
proc mean_pin_arrival {corner} {
  set sum 0.0
  foreach quad $::partitions {
    set sum [expr {$sum + [rise_arrival [$quad getName]/$::partition_clock_pin clk_core $corner]}]
  }
  return [expr {$sum / [llength $::partitions]}]
}

# The trunk is padded to the clock latency that the partition assumes at the slow corner, so that
# the contract between the levels holds whatever depth the top's own tree comes out at. The top's
# own registers are then padded to meet the partitions' registers, less own_tree_allowance.
# A layout made to derive a lower latency leaves the trunk bare (TRUNK_PADDING=0), so that the
# derivation reads what the trunk itself delivers.
source [file join constraints $partition budgets.tcl]
set assumed_latency [dict get $budgets slow latency]
if {![info exists ::env(TRUNK_PADDING)] || $::env(TRUNK_PADDING) ne "0"} {
  unset_dont_touch [get_cells clock_trunk_north]
  pad_root {mean_pin_arrival slow} [root_input clock_trunk_north] [expr {$assumed_latency + $trunk_routing_allowance}] clock_trunk_delay
  set_dont_touch [get_cells clock_trunk_north]
} else {
  puts "balance: the trunk is left unpadded for a derivation of the latency"
}

set partition_mean [mean_partition_arrival slow]
set own_mean [mean_clock_arrival clk_core slow]
if {$partition_mean > $own_mean + $own_tree_allowance} {
  pad_root {mean_clock_arrival clk_core slow} [root_input clock_own_root] [expr {$partition_mean - $own_tree_allowance}] clock_own_delay
}
puts [format "balance: slow partition pins %.3f ns against an assumed %.3f ns, partitions %.3f and own registers %.3f ns" \
  [mean_pin_arrival slow] $assumed_latency [mean_partition_arrival slow] [mean_clock_arrival clk_core slow]]

# clk_cfg and clk_up meet clk_core's own registers, since timed paths cross from clk_cfg and in
# shift scan_clk runs down all three trees
foreach clock {clk_cfg clk_up} {
  set root [string map {clk_ clock_} $clock]_root
  unset_dont_touch [get_cells $root]
  pad_root [list mean_clock_arrival $clock slow] [root_input $root] [mean_clock_arrival clk_core slow] ${root}_delay
  set_dont_touch [get_cells $root]
}

foreach corner {slow fast} {
  puts [format "balance: %s partitions %.3f clk_core %.3f clk_cfg %.3f clk_up %.3f ns" $corner [mean_partition_arrival $corner] \
    [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_cfg $corner] [mean_clock_arrival clk_up $corner]]
}
