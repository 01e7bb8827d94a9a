set design $::env(DESIGN)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  puts "spare_clocks: CORNER must be slow or fast, not $corner"
  exit 1
}
if {$design eq "cfm_quad"} {
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
} else {
  set macros {RM_IHPSG13_2P_512x32_c2_bm_bist}
  set partition cfm_quad
}
source flow/kit.tcl
set fanout_limit 8
set gate_masters {sg13g2_lgcp_1 sg13g2_slgcp_1}
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set register_master {^sg13g2_\w*df\w*$}

set_thread_count 4
foreach library $kit_libs {
  read_liberty $library
}
read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] in $::gate_masters}]
}

# A gate is followed through CLK and a buffer through its only input. At a
# root mux the input that carries a clock in the timer is taken, which the
# SDC's case analysis makes the functional one.
proc clock_input {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength [get_property $pin clocks]]} {
      return $iterm
    }
  }
  return NULL
}

# The first clock gate at or above an instance, or - once a port is reached.
# A broken tree gives an empty name and the reason.
proc gate_above {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[is_gate $inst]} {
      return [list [plain [$inst getName]]]
    }
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      return [list "" "no clock input on [plain [$inst getName]]"]
    }
    set net [$input getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]]} {
        return [list -]
      }
      return [list "" "net [plain [$net getName]] has no driver"]
    }
    set inst [$driver getInst]
  }
  return [list "" "no port within 64 cells above [plain [$inst getName]]"]
}

# leaves: tree buffers that drive register clock pins
set leaves {}
set broken {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "NULL"} {
    continue
  }
  set sinks 0
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
      if {[regexp $register_master [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [gate_above $inst] gate problem
  if {$gate eq ""} {
    lappend broken "[$inst getName]: $problem"
    continue
  }
  set pin [get_pins [$inst getName]/X]
  set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
  lappend leaves [list [$inst getName] [$inst getLocation] [expr {[llength [$output getITerms]] - 1}] \
    [get_property $pin arrival_max_rise] $clock $gate $registers]
}
if {[llength $broken]} {
  puts "spare_clocks: [llength $broken] leaves do not reach a port, first [lindex $broken 0]"
  exit 1
}
if {![llength $leaves]} {
  puts "spare_clocks: no clock leaf found"
  exit 1
}
set clocks [lsort -unique [lmap leaf $leaves {lindex $leaf 4}]]

proc nearest_leaf {x y clock ungated} {
  set nearest {}
  set distance 1e30
  foreach leaf $::leaves {
    lassign $leaf name location fanout arrival leaf_clock gate
    if {$leaf_clock ne $clock || $fanout >= $::fanout_limit || ($ungated && $gate ne "-")} {
      continue
    }
    set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest $leaf
    }
  }
  if {$nearest eq {}} {
    return {- - - - -}
  }
  lassign $nearest name location fanout arrival leaf_clock gate
  return [list $name [format %.1f [expr {$distance / double($::dbu)}]] $fanout [format %.3f $arrival] $gate]
}

# nearest leaf with room, and nearest with room and no gate above it
set channel [open $::env(OUT) w]
puts $channel [join {cluster clock leaf distance_um fanout arrival_ns gate \
  ungated_leaf ungated_distance_um ungated_fanout ungated_arrival_ns} "\t"]
set clusters 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([^_]+)_flop_0$} [$inst getName] -> cluster]} {
    continue
  }
  incr clusters
  lassign [$inst getLocation] x y
  foreach clock $clocks {
    set ungated [lrange [nearest_leaf $x $y $clock 1] 0 3]
    puts $channel [join [list $cluster $clock {*}[nearest_leaf $x $y $clock 0] {*}$ungated] "\t"]
  }
}
close $channel
if {$clusters == 0} {
  puts "spare_clocks: no spare cluster in $design"
  exit 1
}

# mean late arrival at the level's own registers of the clock, spares aside
set clock_name clk_core
set register_arrivals {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  if {[string match spare_* [get_full_name $pin]] || [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend register_arrivals $arrival
  }
}
if {![llength $register_arrivals]} {
  puts "spare_clocks: no $clock_name register arrival in $design"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

proc on_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

# Every spare flop is clocked from the ungated tree at build. One is in use once its D is off its tie
# or its Q drives a pin.
set faults {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_[^_]+_flop_\d+$} $name]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm Q] getNet]
  set state free
  if {($d_net ne "NULL" && ![on_tie $d_net]) || ($q_net ne "NULL" && [llength [$q_net getITerms]] + [llength [$q_net getBTerms]] > 1)} {
    set state used
  }
  set row [list $name $state]

  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend faults "$name: CLK is unconnected"
    lappend flops [concat $row - - - - - - - 0 - - -]
    continue
  }
  set net_name [plain [$net getName]]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    lappend faults "$name: clock net $net_name has no driver"
    lappend flops [concat $row $net_name - - - - - - 0 - - -]
    continue
  }
  set leaf [$driver getInst]
  if {[[$leaf getMaster] getName] in $tie_masters} {
    lappend faults "$name: CLK is on tie net $net_name, not on a clock"
    lappend flops [concat $row $net_name [plain [$leaf getName]] - - - - - 0 - - -]
    continue
  }
  lassign [gate_above $leaf] gate problem
  if {$gate eq ""} {
    lappend faults "$name: the tree above clock net $net_name is broken, $problem"
    set gate ?
  } elseif {$gate ne "-"} {
    lappend faults "$name: clock net $net_name from [plain [$leaf getName]] is behind clock gate $gate"
  }

  set clock_pin [get_pins $name/CLK]
  set clock [lindex [get_property $clock_pin clocks] 0]
  if {$clock eq ""} {
    lappend faults "$name: no clock reaches CLK on $net_name"
    lappend flops [concat $row $net_name [plain [$leaf getName]] $gate - - - - 0 - - -]
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set offset [expr {$arrival - $mean}]

  # registers on paths into D and out of Q
  set partners {}
  if {$state eq "used"} {
    set partners [concat \
      [get_fanin -to [get_pins $name/D] -startpoints_only -only_cells -flat] \
      [get_fanout -from [get_pins $name/Q] -endpoints_only -only_cells -flat]]
  }
  set arrivals {}
  foreach cell [lsort -unique [lmap cell $partners {get_full_name $cell}]] {
    if {$cell eq "" || $cell eq $name || ![regexp $register_master [get_property [get_cells $cell] ref_name]]} {
      continue
    }
    set partner_arrival [get_property [get_pins $cell/CLK] arrival_max_rise]
    if {$partner_arrival ne ""} {
      lappend arrivals $partner_arrival
    }
  }
  if {[llength $arrivals]} {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {max(abs($arrival - $earliest), abs($arrival - $latest))}]
    set figures [list [format %.3f $earliest] [format %.3f $latest] [format %.3f $skew]]
  } else {
    set figures {- - -}
  }
  lappend flops [concat $row $net_name [plain [$leaf getName]] $gate [get_full_name $clock] \
    [format %.3f $arrival] [format %.3f $mean] [format %+.3f $offset] [llength $arrivals] $figures]
}
if {![llength $flops]} {
  puts "spare_clocks: no spare flop in $design"
  exit 1
}

set channel [open $::env(FLOPS_OUT) w]
puts $channel "# corner $corner clock $clock_name registers [llength $register_arrivals] mean_ns [format %.3f $mean]"
puts $channel [join {spare state net leaf gate clock arrival_ns mean_ns offset_ns registers earliest_ns latest_ns skew_ns} "\t"]
foreach row $flops {
  puts $channel [join $row "\t"]
}
close $channel

# gated share of each clock
foreach clock $clocks {
  set leaf_count 0
  set register_count 0
  set gated_leaves 0
  set gated_registers 0
  foreach leaf $leaves {
    lassign $leaf name location fanout arrival leaf_clock gate registers
    if {$leaf_clock ne $clock} {
      continue
    }
    incr leaf_count
    incr register_count $registers
    if {$gate ne "-"} {
      incr gated_leaves
      incr gated_registers $registers
    }
  }
  puts "spare_clocks: $clock $leaf_count leaves with $register_count register sinks,\
    $gated_leaves and $gated_registers of them behind a gate"
}
set used [llength [lsearch -all -index 1 $flops used]]
set offsets [lmap row $flops {expr {[lindex $row 8] eq "-" ? [continue] : [lindex $row 8]}}]
if {[llength $offsets]} {
  puts [format "spare_clocks: %d spare flops, %d of them used, %+.3f to %+.3f ns from the mean %s arrival of %.3f ns" \
    [llength $flops] $used [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $clock_name $mean]
}
puts "spare_clocks: $corner, $clusters clusters, [llength $leaves] leaves on [join $clocks {, }]"
if {[llength $faults]} {
  foreach fault $faults {
    puts "spare_clocks: FAIL $fault"
  }
  exit 1
}
