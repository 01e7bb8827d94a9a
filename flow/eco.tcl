set eco_start [clock seconds]

# ECO settings
set eco_buffer sg13g2_buf_4
set eco_rows 400

# Slews, loads and fanouts here are read on sign-off's own parasitics at each corner. A pin within
# 5% of its limit still counts as a violation, so that the reroute of the nets that the ECO touches
# cannot tip one over.
set eco_margin 0.05

# Lists every pin at a corner whose slew, load or fanout is within the margin of its limit, as
# {kind corner pin value limit}. The worst rows are read whether met or not, so that the margin is
# taken from each pin's own Liberty limit.
proc limit_pins {margin} {
  global report_dir eco_rows
  set found {}
  foreach corner {slow fast} {
    set report [file join $report_dir limits_$corner.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -max_count $eco_rows -digits 4 \
      -corner $corner > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set kinds {}
    set rows 0
    set near 0
    foreach line [concat $lines [list "end"]] {
      set line [string trim $line]
      if {$line eq "" || [string match "Pin *" $line] || [regexp {^-+$} $line] || [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
        continue
      }
      if {$line in {"max slew" "max capacitance" "max fanout" "end"}} {
        if {$rows >= $eco_rows && $near} {
          error "eco: $eco_rows rows at $corner do not reach past the margin"
        }
        lappend kinds [lindex $line 1]
        set rows 0
        continue
      }
      if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
          -> pin limit value slack status]} {
        error "eco: unread line in $report: $line"
      }
      incr rows
      set kind [lindex $kinds end]
      set near [expr {$kind eq "fanout" ? $value > $limit : $value > (1.0 - $margin) * $limit}]
      set row [list $kind $corner $pin $value $limit]
      if {$near && $row ni $found} {
        lappend found $row
      }
    }
    foreach kind {slew capacitance fanout} {
      if {$kind ni $kinds} {
        error "eco: no $kind checks in $report"
      }
    }
  }
  return $found
}

proc count_violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# total power at slow in mW, with the timer's default activity, since the flow loads no typical views
proc slow_power_mw {} {
  with_output_to_variable text {report_power -scene slow -digits 4}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "eco: no total in the power report"
  }
  return [expr {$watts * 1000.0}]
}

# Counts the pins of cells and ports whose slew at slow is over the stages' slew margin. SRAM pins
# are left out, since no repair outside the macro gets them there.
proc slews_over_margin {} {
  global report_dir slew_margin
  set report [file join $report_dir slews_slow.rpt]
  report_check_types -max_slew -max_count 1000000 -digits 4 -corner slow > $report
  set channel [open $report]
  set count 0
  set rows 0
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    set line [string trim $line]
    if {$line in {"" "max slew"} || [string match "Pin *" $line] || [regexp {^-+$} $line]
        || [regexp {^\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)$} $line -> pin limit slew]} {
      error "eco: unread line in $report: $line"
    }
    incr rows
    if {$slew <= (1.0 - $slew_margin / 100.0) * $limit} {
      continue
    }
    set name [string map {[ \\[ ] \\]} $pin]
    set pins [get_pins -quiet $name]
    if {![llength $pins] && ![llength [get_ports -quiet $name]]} {
      error "eco: $pin in $report is no pin or port"
    }
    if {![llength $pins] || ![[[sta::sta_to_db_inst [[lindex $pins 0] instance]] getMaster] isBlock]} {
      incr count
    }
  }
  if {!$rows} {
    error "eco: no slews in $report"
  }
  return $count
}

proc find_pin {name} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    error "eco: pin $name matches [llength $pins] pins"
  }
  return [lindex $pins 0]
}

# find
proc row_nets {rows} {
  set nets {}
  set timing_nets {}
  foreach row $rows {
    set timing_net [[find_pin [lindex $row 2]] net]
    set net [sta::sta_to_db_net $timing_net]
    if {$net ni $nets} {
      lappend nets $net
      lappend timing_nets $timing_net
    }
  }
  return [list $nets $timing_nets]
}

set before [limit_pins $eco_margin]
lassign [row_nets $before] nets timing_nets
puts "eco: [llength $before] pins near or over their limits on [llength $nets] nets"

# edits
set masters {}
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
}
remove_fillers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Each net gets a strong buffer beside its driver, which then drives only that buffer's input. The
# failing nets cross the SRAM banks, so a buffer halfway along them would land over a macro.
set dbu [$block getDbUnitsPerMicron]
set edits {}
set touched {}
proc buffer_nets {nets timing_nets} {
  global block dbu eco_buffer edits touched
  foreach net $nets timing_net $timing_nets {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      error "eco: net [$net getName] has [llength $drivers] cell drivers"
    }
    set box [[lindex $drivers 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set index [llength $edits]
    set net_name [$net getName]
    set buffer [insert_buffer -buffer_cell $eco_buffer -net $timing_net -location [list $x $y] \
      -buffer_name eco_buf_$index -net_name eco_net_$index]
    set buffer_inst [sta::sta_to_db_inst $buffer]
    lappend edits [list [$buffer_inst getName] $net_name $x $y]
    foreach iterm [$buffer_inst getITerms] {
      set buffer_net [$iterm getNet]
      if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND} && $buffer_net ni $touched} {
        lappend touched $buffer_net
      }
    }
  }
}
buffer_nets $nets $timing_nets

# Setup is repaired on the extracted wires by upsizing and buffering, with no cell moved. A cell
# made smaller here would break the slew limits that the buffers above have just met.
proc repair_setup {} {
  repair_timing -setup -setup_margin $::eco_setup_margin -sequence {size buffer} -skip_cell_moves -skip_pin_swap \
    -skip_gate_cloning -skip_size_down
}
repair_setup

# The partition's bank legs take their hold delay at their own flops, and the grant cone none.
if {[info exists bank_leg_registers]} {
  source [file join $flow_dir bank_hold.tcl]
}
proc repair_hold {} {
  if {[info exists ::bank_leg_registers]} {
    repair_bank_hold {}
  } else {
    repair_timing -hold -hold_margin $::hold_margin
  }
}

# Hold is repaired first on the extracted wires, because the power recovery below mends any hold miss
# that it meets with buffers of its own. The top's ports into a partition missed hold at fast by
# 0.032 ns on the extracted wires after meeting it on the global routes.
repair_hold

# Cells with slack are made smaller, sizes only, until paths reach the setup margin. The repair of
# slews below gives a driver its size back where its net then breaks the stages' slew margin.
set power_start [slow_power_mw]
set sizes {}
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [$inst getMaster]
}
# At the top the cells that feed the counters' registers are held at their size. Left free, the
# recovery's closing step took the clk_cfg to clk_core paths into them 0.34 ns under the margin, and
# the whole recovery was taken back.
set held {}
if {$design eq "cfm_top"} {
  set counter_data_pins {}
  foreach cell [all_registers -cells] {
    if {[string match u_counters.* [get_full_name $cell]]} {
      lappend counter_data_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  foreach cell [get_fanin -to $counter_data_pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      lappend held $inst
    }
  }
  if {![llength $held]} {
    error "eco: no cells found ahead of the counters' registers"
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
if {[info exists bank_leg_registers]} {
  protect_grant_cone 1
}
repair_timing -recover_power 100 -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
if {[info exists bank_leg_registers]} {
  protect_grant_cone 0
}
foreach inst $held {
  $inst setDoNotTouch 0
}
# The recovery resizes cells, and where a smaller cell breaks hold it adds a hold buffer of its own
# (named hold*, as the hold repair names them). Any other new cell stops the stage.
set downsized {}
set recovery_hold {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $sizes $name]} {
    if {![string match hold* $name]} {
      error "eco: power recovery added $name"
    }
    lappend recovery_hold $name
    continue
  }
  set old [dict get $sizes $name]
  if {$old ne [$inst getMaster] && [[$inst getMaster] getWidth] < [$old getWidth]} {
    lappend downsized $name
  }
}
if {[llength [$block getInsts]] != [dict size $sizes] + [llength $recovery_hold]} {
  error "eco: power recovery took out [expr {[dict size $sizes] + [llength $recovery_hold] - [llength [$block getInsts]]}] cells"
}
set power_recovered [slow_power_mw]

# The last repair of slews and loads ran on global routes, and the detailed routes and their
# extraction left drivers of the smallest size on 100 to 250 fF at up to 1.6 ns. They are repaired
# here to the stages' margins on the extracted wires.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# The detailed routes move clock arrivals from what the global routes gave, so hold is repaired
# again here, on the extracted wires, to the margin that the route stage kept.
repair_hold

# Routes again the given nets and those of every cell that a repair added, resized or moved since
# the places were taken, with the other cells locked for the legaliser, and extracts and times the
# result. Returns the nets routed again.
proc reroute_changes {nets} {
  global block masters places report_dir design flow_dir
  set named {}
  foreach net $nets {
    dict set named [$net getName] 1
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco_buf_* $name] && ![dict exists $masters $name]} {
      continue
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [dict get $places $name] ne [$inst getLocation]} {
      dict set changed $name 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $named [$net getName]]} {
          lappend nets $net
          dict set named [$net getName] 1
        }
      }
    }
  }
  puts "eco: repairs changed [dict size $changed] cells"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]
        && !([string match eco_buf_* [$inst getName]] && ![dict exists $masters [$inst getName]])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Where the reroute crowds TopMetal1 and Metal5 beside the banks, one call of the detailed router
  # can give up with a few hundred shorts, and a second call from there clears them.
  set drc_file [file join $report_dir ${design}_eco_drc.rpt]
  for {set call 1} {$call <= 3} {incr call} {
    file delete $drc_file
    detailed_route -output_drc $drc_file -verbose 1
    set violations [expr {[file exists $drc_file] ? [count_violations $drc_file] : 0}]
    puts "eco: detailed route call $call left $violations violations"
    if {!$violations} {
      break
    }
  }
  uplevel #0 [list source [file join $flow_dir finish.tcl]]
  return $nets
}

set start_masters $masters
set touched [reroute_changes $touched]

# The reroute can send a net that it did not change round congestion, which took a 100 fF net of
# the partition from 100 to 400 fF, past its limit. A pin left within the margin of a limit gets one
# more round on the new extraction. Slews that are over the stages' margin but far from the limit
# are only counted: a round for the top's 167 of them took 0.17 ns from its worst path, which no
# repair before the reroute could foresee. The nets of those pins get the strong buffer of the
# first round, because the repair judges them on global routes, which run straight where the
# detailed routes went round congestion over the banks (a 450 um net of the partition came back
# at 1,957 um and 335 fF against a limit of 300 fF, run record R35). The reroute of one round can
# send other nets round, so rounds repeat up to eco_rounds.
set eco_rounds 4
set rounds 1
set after [limit_pins $eco_margin]
set slews_over [list [slews_over_margin]]
while {[llength $after] && $rounds < $eco_rounds} {
  incr rounds
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  remove_fillers
  global_route -start_incremental
  set first [llength $touched]
  buffer_nets {*}[row_nets $after]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_setup
  repair_hold
  lappend touched {*}[reroute_changes [lrange $touched $first end]]
  set after [limit_pins $eco_margin]
  lappend slews_over [slews_over_margin]
}

set moves {}
foreach edit $edits {
  lassign $edit name net_name x y
  set location [[$block findInst $name] getLocation]
  set placed_x [expr {double([lindex $location 0]) / $dbu}]
  set placed_y [expr {double([lindex $location 1]) / $dbu}]
  lappend moves [list $name $net_name $x $y $placed_x $placed_y]
}

# figures after, against the sizes at the start
set resized {}
set repair_added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match eco_buf_* $name] || [$master getName] in $fill_cells} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    lappend repair_added $name
  } elseif {[dict get $start_masters $name] ne [$master getName]} {
    lappend resized [list $name [dict get $start_masters $name] [$master getName]]
  }
}
set over {}
foreach row $after {
  lassign $row kind corner pin value limit
  if {$value > $limit} {
    lappend over $row
  }
}

set channel [open [file join $report_dir ${design}_eco.rpt] w]
puts $channel "before (flow extraction, margin [expr {round($eco_margin * 100)}]%)"
foreach row $before {
  puts $channel [format "  %-12s %-5s %-28s %8.4f limit %8.4f" {*}$row]
}
puts $channel "cells added [llength $moves]"
foreach move $moves {
  puts $channel [format "  %-14s on %-12s at %8.2f %8.2f placed %8.2f %8.2f" {*}$move]
}
puts $channel "cells added by repairs [llength $repair_added]"
foreach name $repair_added {
  puts $channel "  $name [[[$block findInst $name] getMaster] getName]"
}
puts $channel "cells resized [llength $resized]"
foreach change $resized {
  puts $channel [format "  %-14s %s to %s" {*}$change]
}
puts $channel "cells held from the power recovery [llength $held]"
puts $channel "hold buffers added by the power recovery [llength $recovery_hold]"
puts $channel "cells downsized for power [llength $downsized], of which [llength [lmap name $downsized {expr {[dict get $sizes $name] eq [[$block findInst $name] getMaster] ? $name : [continue]}}]] given back"
puts $channel [format "power at slow with default activity, mW: start %.3f, after downsizing %.3f, end %.3f" \
  $power_start $power_recovered [slow_power_mw]]
set rerouted [lsort -unique [lmap net $touched {$net getName}]]
puts $channel "nets rerouted [llength $rerouted] in $rounds rounds"
puts $channel "cell pins over the slew margin at slow after each round: [join $slews_over {, }]"
foreach name $rerouted {
  puts $channel "  $name"
}
puts $channel "after: [llength $after] pins within the margin, [llength $over] of them over the limit"
foreach row $after {
  puts $channel [format "  %-12s %-5s %-28s %8.4f limit %8.4f" {*}$row]
}
foreach corner {slow fast} {
  puts $channel [format "%s setup_wns %.3f hold_wns %.3f" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach line $sta_lines {
  puts $channel "open timer $line"
}
puts $channel "route_drc $drc_count antenna_violations $antenna_count unrouted_nets $unrouted"
puts $channel "run_time_s [expr {[clock seconds] - $eco_start}]"
close $channel

if {[llength $after] || $drc_count || $antenna_count || $unrouted} {
  error "eco: [llength $after] pins within the margin of a limit, $drc_count router violations, $antenna_count antenna violations, $unrouted unrouted nets"
}
