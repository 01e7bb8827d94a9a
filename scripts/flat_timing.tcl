source [file join [file dirname [info script]] timing_session.tcl]

if {$session ne "flat"} {
  puts "flat_timing: needs the flat session, not $session"
  exit 1
}

set endpoints [llength [all_registers -data_pins]]
if {$endpoints == 0} {
  puts "flat_timing: no register endpoints linked"
  exit 1
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "flat_timing: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Worst paths of each check, with the clock's arrival at the launching and
# the capturing pin. A port has no launching register: its arrival is the
# reference pin's, which the external delay counts from.
proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $candidate]} {
      return $candidate
    }
  }
  return {}
}

proc path_rows {side count} {
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
    set start [get_property $end startpoint]
    set launch "-"
    if {![$start is_top_level_port]} {
      set clock_pin [clock_pin_of $start]
      if {$clock_pin ne ""} {
        set times [rise_arrival $clock_pin [get_name [get_property $end startpoint_clock]]]
        if {[llength $times]} {
          set launch [format %.3f [lindex $times [expr {$side eq "max" ? 1 : 0}]]]
        }
      }
    }
    set capture "-"
    set target [$end target_clk_path]
    if {$target ne "NULL"} {
      set capture [format %.3f [expr {[$target arrival] * 1e9}]]
    }
    lappend rows [list [expr {$side eq "max" ? "setup" : "hold"}] [format %.3f [get_property $end slack]] \
      [get_full_name $start] [get_full_name [get_property $end endpoint]] $launch $capture]
  }
  return $rows
}

if {[info exists ::env(PATHS)]} {
  set report [open $::env(PATHS) w]
  puts $report [join {check slack_ns startpoint endpoint launch_clock_ns capture_clock_ns} \t]
  foreach side {max min} {
    foreach row [path_rows $side 10] {
      puts $report [join $row \t]
    }
  }
  close $report
}

if {$setup_wns < 0 || $hold_wns < 0} {
  report_checks -path_delay max -group_path_count 3 -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  exit 1
}
