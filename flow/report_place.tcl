estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst paths of each clock, then the totals
set timing_report [file join $report_dir ${design}_place_timing.rpt]
file delete $timing_report
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  report_checks -path_delay max -path_group $clock -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $timing_report
}
report_tns -digits 3 >> $timing_report
report_wns -digits 3 >> $timing_report

set summary [file join $report_dir ${design}_place_slack.rpt]
report_checks -path_delay max -path_group clk_core -format slack_only -digits 3 > $summary
report_tns -digits 3 >> $summary
report_wns -digits 3 >> $summary
set channel [open $summary]
puts [string trim [read $channel]]
close $channel

# counts that a placed level must hold at zero
set unconstrained 0
set setup_log [file join $report_dir ${design}_check_setup.log]
tee -file $setup_log -quiet {check_setup -unconstrained_endpoints}
set channel [open $setup_log]
regexp {There (?:are|is) (\d+) unconstrained endpoint} [read $channel] -> unconstrained
close $channel

set unmatched 0
set channel [open $sdc_log]
foreach line [split [read $channel] "\n"] {
  if {[string match "*not found*" $line]} {
    incr unmatched
  }
}
close $channel

set illegal 0
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [$inst getOrient] ni {R0 MX}
      || $x % $grid != 0 || $y % $grid != 0
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "place: illegal macro [$inst getName]"
    incr illegal
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "place: [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
  lappend placed_macros $inst
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net}]} {
    incr unconnected
  }
}

set channel [open [file join $report_dir ${design}_place_checks.rpt] w]
puts $channel "unconstrained_endpoints $unconstrained"
puts $channel "unmatched_constraints $unmatched"
puts $channel "illegal_macros $illegal"
puts $channel "unconnected_supplies $unconnected"
close $channel
puts "place: $unconstrained unconstrained endpoints, $unmatched unmatched constraints, $illegal illegal macros, $unconnected unconnected supplies"

# failing endpoints by start and end group, and the bank read
source [file join [file dirname $flow_dir] scripts endpoint_rows.tcl]
set endpoint_table [file join $report_dir ${design}_place_endpoints.tsv]
write_rows $endpoint_table $endpoint_header [late_endpoint_rows 1.0]
exec [file join [file dirname $flow_dir] scripts endpoint_groups.py] $endpoint_table --label place \
  --out [file join $report_dir ${design}_place_groups.tsv] > [file join $report_dir ${design}_place_groups.rpt]
set channel [open [file join $report_dir ${design}_place_groups.rpt]]
puts [string trim [read $channel]]
close $channel
