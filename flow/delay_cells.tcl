source [file join $flow_dir bank_paths.tcl]

# delay of a cell at a scene, on its worst setup path at slow and its worst hold path at fast
proc cell_delay {inst scene side} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set ends [find_timing_paths -path_delay $side -through [get_pins $output] -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return -
  }
  set previous ""
  foreach point [get_property [lindex $ends 0] points] {
    set arrival [get_property $point arrival]
    if {[get_full_name [get_property $point pin]] eq $output && $previous ne ""} {
      return [format %.4f [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return -
}

set pin_count [walk_bank_cone]
if {!$pin_count} {
  error "delay cells: no bank pins in $design"
}

set rows {}
set on_grant {}
foreach name [lsort -dictionary [array names bank_cone]] {
  set inst [$block findInst $name]
  if {![is_delay_inst $inst]} {
    continue
  }
  set sources {}
  foreach iterm [signal_inputs $inst] {
    lappend sources {*}[net_sources [$iterm getNet]]
  }
  set sources [lsort -unique $sources]
  set grant [on_grant_cone $sources]
  if {$grant} {
    lappend on_grant $name
  }
  set leg [join [lmap source $sources {expr {[on_grant_cone [list $source]] ? [continue] : $source}}] ,]
  lappend rows [list $name [[$inst getMaster] getName] [expr {$leg eq "" ? "-" : $leg}] \
    [join [lsort $bank_cone($name)] ,] [cell_delay $inst slow max] [cell_delay $inst fast min] \
    [expr {$grant ? "yes" : "no"}]]
}

set table [file join $report_dir ${design}_${stage}_delay_cells.tsv]
set channel [open $table w]
puts $channel [join {instance cell leg bank_pins delay_slow_ns delay_fast_ns grant_cone} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

# one line a leg, with the grant cone apart
proc delay_range {values} {
  set values [lmap value $values {expr {$value eq "-" ? [continue] : $value}}]
  if {![llength $values]} {
    return -
  }
  return [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set legs {}
foreach row $rows {
  lassign $row name cell leg pins slow fast grant
  set key [expr {$grant eq "yes" ? "on the grant cone" : $leg}]
  dict lappend legs $key [list $slow $fast]
}
set summary [file join $report_dir ${design}_${stage}_delay_cells.rpt]
set channel [open $summary w]
puts $channel "$stage: [llength $rows] delay cells on paths to $pin_count bank pins, [llength $on_grant] on the grant cone"
dict for {leg delays} $legs {
  puts $channel [format "  %-48s %4d cells, slow %s ns, fast %s ns" $leg [llength $delays] \
    [delay_range [lmap pair $delays {lindex $pair 0}]] [delay_range [lmap pair $delays {lindex $pair 1}]]]
}
if {[llength $on_grant]} {
  puts $channel "FAIL [llength $on_grant] delay cells on the grant cone: [join [lrange $on_grant 0 4] {, }][expr {[llength $on_grant] > 5 ? ", ..." : ""}]"
}
close $channel
set channel [open $summary]
puts [string trim [read $channel]]
close $channel
