# The partitions' abstracts leave out the metal inside them, so every partition input and every gate
# that a partition drives gets a diode beside it before routing.
if {[info exists partition]} {
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set diodes 0
  foreach quad [$block getInsts] {
    if {[[$quad getMaster] getName] ne $partition} {
      continue
    }
    set quad_box [$quad getBBox]
    foreach iterm [$quad getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {[$box yMin] <= [$quad_box yMin] ? [$quad_box yMin] - round($row_height * $dbu) : [$quad_box yMax] + round($row_height * $dbu)}]
        lappend targets [list $x $y]
      } else {
        foreach load [$net getITerms] {
          if {[$load getInst] ne $quad && [$load isInputSignal]} {
            lappend targets [[$load getInst] getLocation]
          }
        }
      }
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach target $targets {
        set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
        $diode setLocation {*}$target
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
      }
      $net setDoNotTouch $kept
    }
  }
  global_connect
  detailed_placement
  puts "route: $diodes diodes beside the partitions"
}

# global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route {*}$global_route_options -congestion_report_file [file join $report_dir ${design}_congestion.rpt]
estimate_parasitics -global_routing

# repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[info exists bank_leg_registers]} {
  source [file join $flow_dir bank_hold.tcl]
  insert_leg_delays -global_routing
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_bank_hold -global_routing
} else {
  repair_timing -setup -hold -setup_margin $repair_setup_margin -hold_margin $hold_margin
}

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# The reroute after repair can send a repaired net the long way round, so setup gets a second round
# on the new routes, in which no cell is made smaller.
if {[worst_slack -max -corner slow] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $repair_setup_margin -skip_size_down
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set stage grt
source [file join $flow_dir report_stage.tcl]
write_db [file join $stage_dir ${design}_grt.odb]

# Detailed routing takes most of the run, so a layout whose setup at the slow corner is still
# well short after global routing stops here.
if {[worst_slack -max -corner slow] < $route_slack_limit} {
  error "route: setup slack [format %.3f [worst_slack -max -corner slow]] ns at global route, under $route_slack_limit ns"
}

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route -output_drc [file join $report_dir ${design}_route_drc.rpt] -verbose 1
set antenna_count [check_antennas -report_file [file join $report_dir ${design}_antenna.rpt]]
puts "route: $antenna_count antenna violations"

# A net that the detailed router takes up another way than its global route can break the rule
# after all, so diodes are added on the routed nets and the router runs once more.
if {$antenna_count > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc [file join $report_dir ${design}_route_drc.rpt] -verbose 1
  set antenna_count [check_antennas -report_file [file join $report_dir ${design}_antenna.rpt]]
  puts "route: $antenna_count antenna violations after a second repair"
}
