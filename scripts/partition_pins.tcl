source [file join [file dirname [info script]] timing_session.tcl]

if {$session eq "partition"} {
  puts "partition_pins: needs the top, not the partition alone"
  exit 1
}
set clock clk_core
set period [get_property [get_clocks $clock] period]

# late times of both data edges from report_arrival or report_required
proc latest {command pin} {
  global clock
  with_output_to_variable text {$command -digits 4 $pin}
  set found {}
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \[\\^v\]\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)" $line -> rise_early rise_late fall_early fall_late]} {
      foreach value [list $rise_late $fall_late] {
        if {$value ne "---"} {
          lappend found $value
        }
      }
    }
  }
  return $found
}

# latest {early late} at the leaf loads of a flat copy's clk_core net
proc partition_clock {partition} {
  global clock
  set latest {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $partition/clk_core]] {
    if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne "input"} {
      continue
    }
    set arrival [rise_arrival $leaf $clock]
    if {$arrival ne "" && ($latest eq "" || [lindex $arrival 1] > [lindex $latest 1])} {
      set latest $arrival
    }
  }
  return $latest
}

set rows {}
foreach partition $partitions {
  if {$session eq "flat"} {
    set clock_arrival [partition_clock $partition]
  } else {
    set clock_arrival [rise_arrival [get_pins $partition/clk_core] $clock]
  }
  if {$clock_arrival eq ""} {
    puts "partition_pins: no $clock at $partition/clk_core"
    exit 1
  }
  set clock_middle [expr {([lindex $clock_arrival 0] + [lindex $clock_arrival 1]) / 2}]
  foreach pin [get_pins $partition/*] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    set direction [get_property $pin direction]
    if {$port eq "clk_core"} {
      continue
    }

    # A flat copy's pin is hierarchical and has no timing of its own, so the
    # leaf pins on its net inside the copy stand in for it.
    set sites $pin
    if {$session eq "flat"} {
      set sites {}
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $partition/$port]] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
          lappend sites $leaf
        }
      }
    }
    set values {}
    foreach site $sites {
      lappend values {*}[latest [expr {$direction eq "input" ? "report_arrival" : "report_required"}] $site]
    }
    if {![llength $values]} {
      set figure unconstrained
    } elseif {$direction eq "input"} {
      set figure [tcl::mathfunc::max {*}$values]
    } else {
      set figure [tcl::mathfunc::min {*}$values]
    }
    lappend rows [join [list $partition $port $direction $figure $clock_middle] \t]
  }
}

set out [open $::env(OUT) w]
puts $out "# corner $corner period $period"
puts $out [join {partition port direction time clock} \t]
puts $out [join $rows \n]
close $out

# The partition's budgets come from its own SDC, run with its commands
# recorded rather than applied.
set budgets [interp create]
foreach command {create_clock set_clock_uncertainty set_case_analysis unset_case_analysis set_driving_cell
                 set_load set_timing_derate set_max_delay set_false_path set_max_transition} {
  $budgets alias $command budget_ignore
}
proc budget_ignore {args} {}
$budgets eval {
  set recorded {}
  proc get_ports {patterns} { return [list ports $patterns] }
  proc get_clocks {patterns} { return [list clocks $patterns] }
  proc all_inputs {} { return {ports *} }
  proc all_outputs {} { return {ports *} }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc set_clock_latency {args} {
    global recorded
    if {[lindex $args 0] eq "-source"} {
      lappend recorded [list latency * [lindex $args 1]]
    }
  }
  proc record {direction arguments} {
    global recorded
    set index [lsearch $arguments -max]
    if {$index < 0} {
      return
    }
    set value [lindex $arguments $index+1]
    lassign [lindex $arguments end] kind patterns
    foreach pattern $patterns {
      lappend recorded [list $direction $pattern $value]
    }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
  rename source real_source
  proc source {path} {
    if {[string match */signoff/sdc.tcl $path]} {
      return
    }
    uplevel #0 [list real_source $path]
  }
}
$budgets eval [list set ::env(SIGNOFF_ROLE) $corner]
$budgets eval [list real_source [need QUAD_SDC]]
set out [open $::env(BUDGETS) w]
puts $out [join {direction pattern budget} \t]
foreach entry [$budgets eval {set recorded}] {
  puts $out [join $entry \t]
}
close $out
puts "partition_pins: [llength $rows] pins and [llength [$budgets eval {set recorded}]] budgets at $corner"
