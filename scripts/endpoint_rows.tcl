proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc write_rows {file header rows} {
  set stream [open $file w]
  puts $stream [join $header \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  close $stream
}

set endpoint_header {endpoint end_instance startpoint start_instance start_clock end_clock check path_delay slack_ns}

# every late endpoint under the limit, worst path each, in the given scenes or all
proc late_endpoint_rows {slack_limit {scenes {}}} {
  set options {}
  if {[llength $scenes]} {
    lappend options -scenes $scenes
  }
  set rows {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $slack_limit -sort_by_slack {*}$options] {
    set start [get_property $end startpoint]
    set endpoint [get_property $end endpoint]
    lappend rows [list [get_full_name $endpoint] [instance_of $endpoint] [get_full_name $start] [instance_of $start] \
      [name_of [get_property $end startpoint_clock]] [name_of [get_property $end endpoint_clock]] \
      [$end check_role] [$end is_path_delay] [format %.6f [get_property $end slack]]]
  }
  return $rows
}
