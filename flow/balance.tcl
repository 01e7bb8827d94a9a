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

# latest register of the partition behind its clock pin, from its view at a 0.1 ns slew
proc view_latency {corner} {
  set channel [open [file join build $::partition views ${::partition}_$corner.lib]]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)} $text -> values]} {
    error "balance: the $corner view has no clock tree latency"
  }
  return [lindex [split $values ,] 3]
}

proc mean_partition_arrival {corner} {
  set sum 0.0
  foreach quad $::partitions {
    set sum [expr {$sum + [rise_arrival [$quad getName]/$::partition_clock_pin clk_core $corner]}]
  }
  return [expr {$sum / [llength $::partitions] + [view_latency $corner]}]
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

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "balance: %s partitions %.3f clk_core %.3f ns before padding" $corner [mean_partition_arrival $corner] [mean_clock_arrival clk_core $corner]]
}

# clk_cfg against clk_core, since timed paths cross between them
unset_dont_touch [get_cells clock_cfg_root]
pad_root {mean_clock_arrival clk_cfg slow} [[$block findInst clock_cfg_root] findITerm A] [mean_clock_arrival clk_core slow] clock_cfg_delay
set_dont_touch [get_cells clock_cfg_root]

foreach corner {slow fast} {
  puts [format "balance: %s partitions %.3f clk_core %.3f clk_cfg %.3f clk_up %.3f ns" $corner [mean_partition_arrival $corner] \
    [mean_clock_arrival clk_core $corner] [mean_clock_arrival clk_cfg $corner] [mean_clock_arrival clk_up $corner]]
}
