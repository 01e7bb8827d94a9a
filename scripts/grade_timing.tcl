source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] endpoint_rows.tcl]

set out $::env(OUT)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 2.5}]
set detail [expr {[info exists ::env(DETAIL)] && $::env(DETAIL)}]
file mkdir $out

# summary
set periods {}
foreach clock [all_clocks] {
  lappend periods "[get_name $clock]=[get_property $clock period]"
}
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
write_rows $out/summary.tsv {session corner mode sdc clocks setup_wns setup_tns hold_wns hold_tns} \
  [list [list $session $corner $mode $::env(SDC) [join $periods ,] \
    [format %.4f $setup_wns] [format %.4f $setup_tns] [format %.4f $hold_wns] [format %.4f $hold_tns]]]
puts [format "grade_timing: %s %s %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" \
  $session $mode $corner [join $periods ,] $setup_wns $setup_tns $hold_wns $hold_tns]

# every late endpoint under the limit, worst path each
set rows [late_endpoint_rows $slack_limit]
write_rows $out/endpoints.tsv $endpoint_header $rows
puts "grade_timing: [llength $rows] endpoints under $slack_limit ns"

# every endpoint held by a set_max_delay bound, whatever its slack
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  if {![$end is_path_delay]} {
    continue
  }
  lappend rows [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [name_of [get_property $end startpoint_clock]] [name_of [get_property $end endpoint_clock]] \
    [format %.6f [get_property $end slack]]]
}
write_rows $out/bounds.tsv {endpoint startpoint start_clock end_clock slack_ns} $rows
puts "grade_timing: [llength $rows] endpoints under a path delay bound"

# macro input pins, clock pins aside
set macro_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $macros} {
    lappend macro_cells $cell
  }
}
set rows {}
set bank_pins {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    lappend rows [list [get_full_name $cell] [get_property $cell ref_name] $port \
      [get_property $pin slack_max] [get_property $pin slack_min]]
    if {[regexp {^[AB]_(DIN|WEN|MEN|REN|ADDR|BM)} $port]} {
      lappend bank_pins $pin
    }
  }
}
write_rows $out/macro_pins.tsv {macro cell pin setup_slack_ns hold_slack_ns} $rows
puts "grade_timing: [llength $macro_cells] macros, [llength $bank_pins] data and control pins"

if {!$detail || [llength $bank_pins] == 0} {
  exit 0
}

# Each stage of a path is a cell output pin with its increment from the cell's
# own input, so that a delay cell shows its place as index of total.
proc path_stages {end} {
  set stages {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      lappend stages [list [get_full_name [get_cells -of_objects $pin]] [name_of [get_nets -quiet -of_objects $pin]] \
        [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $stages
}

proc is_delay_cell {cell} {
  set ref [get_property $cell ref_name]
  return [expr {[string match sg13g2_dly* $ref] || [regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]}]
}

proc bank_pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return [join [lsort -dictionary $names] ,]
}

# Delay cells in the fan-in of the bank pins, found as the delay cells that
# any constrained path to a bank pin passes, one path per pin reached.
set rows {}
foreach cell [get_cells -hierarchical *] {
  if {![is_delay_cell $cell]} {
    continue
  }
  set name [get_full_name $cell]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set reached {}
  foreach end [find_timing_paths -path_delay max -through $output -to $bank_pins -group_path_count 100000 -endpoint_path_count 1] {
    lappend reached [get_property $end endpoint]
  }
  if {[llength $reached] == 0} {
    continue
  }
  set row [list $name [get_property $cell ref_name] [name_of [get_nets -quiet -of_objects $output]] [llength $reached]]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $output -to $reached -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend row - - - - - -
      continue
    }
    set end [lindex $ends 0]
    set stages [path_stages $end]
    set index [lsearch -index 0 $stages $name]
    lappend row [format %.4f [lindex $stages $index 2]] "[expr {$index + 1}]/[llength $stages]" \
      [format %.4f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]
    lappend row [format %.4f [tcl::mathop::+ 0 {*}[lmap stage $stages {lindex $stage 2}]]]
  }
  lappend row [bank_pin_names $reached]
  lappend rows $row
}
write_rows $out/delay_cells.tsv {instance cell net bank_pins \
  setup_delay_ns setup_position setup_slack_ns setup_start setup_end setup_path_ns \
  hold_delay_ns hold_position hold_slack_ns hold_start hold_end hold_path_ns reached} $rows
puts "grade_timing: [llength $rows] delay cells reach the bank pins"

# worst setup and hold path of each bank pin, with the delay cells on each
proc delay_cells_on {end} {
  set found {}
  foreach stage [path_stages $end] {
    if {[is_delay_cell [get_cells [lindex $stage 0]]]} {
      lappend found "[lindex $stage 0]:[format %.4f [lindex $stage 2]]"
    }
  }
  return $found
}

set rows {}
foreach pin $bank_pins {
  set row [list [get_full_name $pin]]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend row - - -
      continue
    }
    set end [lindex $ends 0]
    set cells [delay_cells_on $end]
    lappend row [format %.4f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
      [expr {[llength $cells] ? [join $cells ,] : "-"}]
  }
  lappend rows $row
}
write_rows $out/bank_paths.tsv {pin setup_slack_ns setup_start setup_delay_cells hold_slack_ns hold_start hold_delay_cells} $rows

# Legs of the grant cone: the head registers, the allocator's pointer and
# request flops and the drain's grant flops, each with its worst setup and
# hold into the bank pins and its worst setup to any end.
set leg_patterns {*u_chan*.head_q* *u_chan*.head_valid_q* *u_alloc.last_q* *u_alloc.write_bank_q*
  *u_alloc.ring_full_q* *u_alloc.write_ptr_q* *u_drain.credit_held_q* *u_drain.wait_q*}
set rows {}
foreach pattern $leg_patterns {
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    set row [list [get_full_name $cell]]
    foreach {side target} {max bank min bank max any} {
      if {$target eq "bank"} {
        set ends [find_timing_paths -path_delay $side -from $cell -to $bank_pins -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -path_delay $side -from $cell -group_path_count 1 -endpoint_path_count 1]
      }
      if {[llength $ends] == 0} {
        lappend row - - -
        continue
      }
      set end [lindex $ends 0]
      set delay 0.0
      foreach item [delay_cells_on $end] {
        set delay [expr {$delay + [lindex [split $item :] end]}]
      }
      lappend row [format %.4f [get_property $end slack]] [get_full_name [get_property $end endpoint]] [format %.4f $delay]
    }
    lappend rows $row
  }
}
write_rows $out/legs.tsv {register bank_setup_slack_ns bank_setup_end bank_setup_delay_cells_ns \
  bank_hold_slack_ns bank_hold_end bank_hold_delay_cells_ns any_setup_slack_ns any_setup_end any_setup_delay_cells_ns} $rows
puts "grade_timing: [llength $rows] grant cone registers"
