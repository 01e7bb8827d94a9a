# slack at both corners, cell count and area after a stage
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set summary [file join $report_dir ${design}_$stage.rpt]
set channel [open $summary w]
foreach corner {slow fast} {
  puts $channel [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $stage $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $channel [format "%s cells %d cell_area_um2 %.0f" $stage $cells $cell_area]
close $channel
set channel [open $summary]
puts [string trim [read $channel]]
close $channel

set timing_report [file join $report_dir ${design}_${stage}_timing.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_latency -corner slow -digits 3 >> $timing_report
report_clock_latency -corner fast -digits 3 >> $timing_report

# failing endpoints at slow by start and end group, and the bank read
source [file join [file dirname $flow_dir] scripts endpoint_rows.tcl]
set endpoint_table [file join $report_dir ${design}_${stage}_endpoints.tsv]
write_rows $endpoint_table $endpoint_header [late_endpoint_rows 1.0 slow]
exec [file join [file dirname $flow_dir] scripts endpoint_groups.py] $endpoint_table --label $stage \
  --out [file join $report_dir ${design}_${stage}_groups.tsv] > [file join $report_dir ${design}_${stage}_groups.rpt]
set channel [open [file join $report_dir ${design}_${stage}_groups.rpt]]
puts [string trim [read $channel]]
close $channel

if {[info exists bank_leg_registers]} {
  source [file join $flow_dir delay_cells.tcl]
}
