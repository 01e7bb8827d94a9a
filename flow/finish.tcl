# fill
filler_placement $fill_cells
global_connect
check_placement

# checks
set checks [file join $report_dir ${design}_final_checks.rpt]
set route_drc [file join $report_dir ${design}_final_drc.rpt]
file delete $route_drc
drt::check_drc -output_file $route_drc
if {![file exists $route_drc]} {
  error "final: the router's checker wrote no report"
}
set drc_count 0
set channel [open $route_drc]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $channel
set antenna_count [check_antennas -report_file [file join $report_dir ${design}_final_antenna.rpt]]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set channel [open $checks w]
puts $channel "route_drc $drc_count"
puts $channel "antenna_violations $antenna_count"
puts $channel "unrouted_nets $unrouted"
close $channel
puts "final: $drc_count router violations, $antenna_count antenna violations, $unrouted unrouted nets"

# The database and DEF are written ahead of extraction, which drops the router's patches.
# The netlist leaves out fill so that it matches the timed design.
write_db [file join $stage_dir $design.odb]
write_def [file join $stage_dir $design.def]
write_verilog -remove_cells $fill_cells [file join $stage_dir $design.v]

# Timing on extracted wires, read as sign-off reads them: the parasitics, then the constraints, and
# the parasitics again, since a net's model made for an arrival that the constraints asked for is kept.
extract_corners $stage_dir
read_corner_spefs $stage_dir
read_constraints
read_corner_spefs $stage_dir
set stage final
source [file join $flow_dir report_stage.tcl]
source [file join $flow_dir open_timing.tcl]
