set design $::env(DESIGN)
source [file join flow $design.tcl]
source [file join flow kit.tcl]
foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# targets of the floorplan and scan plan
set utilisation_start 0.53
set utilisation_limit 0.70
set chain_limit 1000
set channel_limit 25.0
set stream_span_limit 160.0
set aspect_low 2.0
set aspect_high 2.4
set clock_offset_limit 5.0
set clock_spread_limit 30.0
set signal_layer_low Metal1
set signal_layer_high TopMetal1
set macro_orientations {R0 MX}
set sync_first_stages {*.stage1* *.level1*}
array set supply_pin_layer {cfm_quad TopMetal1 cfm_top TopMetal2}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set die [$block getDieArea]

# utilisation over the rows left beside the macros and their halos
set cell_area 0.0
set spare_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {fill|decap|tap} [$master getName]]} {
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $spare_pattern [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilisation [expr {$cell_area / $row_area}]
if {$design eq "cfm_quad"} {
  if {abs($core_utilisation - $utilisation_start) > 0.005} {
    fail "the floorplan starts at $core_utilisation utilisation, not $utilisation_start"
  }
  if {$utilisation < $utilisation_start - 0.005} {
    fail [format "placed utilisation %.3f is below the starting %.2f, so the core is too large" $utilisation $utilisation_start]
  }
}
if {$utilisation > $utilisation_limit} {
  fail [format "placed utilisation %.3f is over %.2f" $utilisation $utilisation_limit]
} else {
  pass [format "utilisation %.3f, %.3f without spares (%.0f um2 of cells, %.0f um2 of them spares, on %.0f um2 of rows)" \
    $utilisation [expr {($cell_area - $spare_area) / $row_area}] $cell_area $spare_area $row_area]
}

# macro orientation, halos and channels
set halo [expr {$design eq "cfm_quad" ? $bank_halo : $macro_halo}]
set crowded 0
foreach macro $macros {
  if {[$macro getOrient] ni $macro_orientations} {
    fail "macro orientation of [$macro getName] is [$macro getOrient], not R0 or MX"
  }
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - round(($halo - 0.01) * $dbu)}] [expr {[$box yMin] - round(($halo - 0.01) * $dbu)}] \
    [expr {[$box xMax] + round(($halo - 0.01) * $dbu)}] [expr {[$box yMax] + round(($halo - 0.01) * $dbu)}]
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $keepout]} {
      incr crowded
      if {$crowded <= 5} {
        fail "[$inst getName] lies within the $halo um halo of [$macro getName]"
      }
    }
  }
}
if {$crowded == 0} {
  pass "[llength $macros] macros in R0 or MX with $halo um halos clear"
}

if {$design eq "cfm_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < $aspect_low || $aspect > $aspect_high} {
    fail [format "the die is %.0f x %.0f um, %.2f:1 with the long side south, outside %.1f to %.1f" \
      [microns [$die dx]] [microns [$die dy]] $aspect $aspect_low $aspect_high]
  } else {
    pass [format "die %.0f x %.0f um, %.2f:1" [microns [$die dx]] [microns [$die dy]] $aspect]
  }

  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $macros {expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}}]]
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set west [[lindex $partitions [expr {$i - 1}]] getBBox]
    set east [[lindex $partitions $i] getBBox]
    set gap [microns [expr {[$east xMin] - [$west xMax]}]]
    if {$gap > $channel_limit + 0.005} {
      fail [format "the channel east of %s is %.2f um wide" [[lindex $partitions [expr {$i - 1}]] getName] $gap]
    }
    set channel [odb::Rect]
    $channel init [$west xMax] [$west yMin] [$east xMin] [$west yMax]
    foreach inst $cells {
      if {[overlaps [$inst getBBox] $channel]} {
        fail "[$inst getName] lies in the plain channel east of [[lindex $partitions [expr {$i - 1}]] getName]"
        break
      }
    }
  }
  pass "[llength $partitions] partitions in a row, channels checked"
}

# routing layers
lassign [split $signal_layers -] low high
set level_low [[$tech findLayer $low] getRoutingLevel]
set level_high [[$tech findLayer $high] getRoutingLevel]
if {$level_low < [[$tech findLayer $signal_layer_low] getRoutingLevel] || $high ne $signal_layer_high} {
  fail "signal layers $signal_layers leave the range $signal_layer_low to $signal_layer_high"
} else {
  pass "signal layers $signal_layers"
}

# pin sides and layers
if {$design eq "cfm_quad"} {
  set south_patterns {dev_* exp_* clk_core}
} else {
  set south_patterns {dev_* exp_* up_*}
}
array unset pin_x
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer($design)} {
          fail "supply pin $name on $layer, not $supply_pin_layer($design)"
        }
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < [[$tech findLayer $signal_layer_low] getRoutingLevel] || $level > [[$tech findLayer $signal_layer_high] getRoutingLevel]} {
        fail "pin $name on $layer"
      }
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } else {
        set side "west or east"
      }
    }
  }
  if {$supply} {
    continue
  }
  if {![info exists side]} {
    fail "pin $name is not placed"
    continue
  }
  set wanted north
  foreach pattern $south_patterns {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, not the $wanted"
  }
  if {$side eq "south"} {
    lappend south [list $x $name]
  }
  set pin_x($name) $x
  unset side
}

# south order: devices west to east, each its capture bits then its hold flag,
# the expected stream between the two halves, the upload at the east end
set devices 0
set capture_bits 0
foreach name [array names pin_x] {
  if {[regexp {^dev_hold\[(\d+)\]$} $name -> index]} {
    set devices [expr {max($devices, $index + 1)}]
  }
  if {[regexp {^dev_cap\[(\d+)\]$} $name -> index]} {
    set capture_bits [expr {max($capture_bits, $index + 1)}]
  }
}
set capture_width [expr {$capture_bits / $devices}]
set expected {}
for {set device 0} {$device < $devices} {incr device} {
  if {$device == $devices / 2} {
    lappend expected stream
  }
  for {set bit 0} {$bit < $capture_width} {incr bit} {
    lappend expected "dev_cap\[[expr {$device * $capture_width + $bit}]\]"
  }
  lappend expected "dev_hold\[$device\]"
}
if {$design eq "cfm_top"} {
  lappend expected upload
}
set actual {}
set stream {}
foreach pin [lsort -real -index 0 $south] {
  set name [lindex $pin 1]
  if {[string match exp_* $name] || $name eq "clk_core"} {
    set group stream
    lappend stream [lindex $pin 0]
  } elseif {[string match up_* $name]} {
    set group upload
  } else {
    set group $name
  }
  if {$group ne [lindex $actual end] || $group ni {stream upload}} {
    lappend actual $group
  }
}
set mismatch -1
for {set i 0} {$i < max([llength $expected], [llength $actual])} {incr i} {
  if {[lindex $expected $i] ne [lindex $actual $i]} {
    set mismatch $i
    break
  }
}
if {$mismatch >= 0} {
  fail "south pin order: [lindex $actual $mismatch] stands where [lindex $expected $mismatch] belongs (group $mismatch)"
} else {
  pass "south pin order of $devices devices, the expected stream between [expr {$devices / 2 - 1}] and [expr {$devices / 2}]"
}

# clocks and the stream
set centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
if {abs($pin_x(clk_core) - $centre) > $clock_offset_limit} {
  fail [format "clk_core is %.1f um from the centre of the edge" [expr {$pin_x(clk_core) - $centre}]]
} else {
  pass [format "clk_core %.1f um from the centre" [expr {$pin_x(clk_core) - $centre}]]
}
if {$design eq "cfm_top"} {
  foreach clock {clk_cfg clk_up scan_clk} {
    if {abs($pin_x($clock) - $centre) > $clock_spread_limit} {
      fail "$clock is not beside clk_core at the centre"
    }
  }
  set span [expr {[tcl::mathfunc::max {*}$stream] - [tcl::mathfunc::min {*}$stream]}]
  set west [[lindex $partitions [expr {[llength $partitions] / 2 - 1}]] getBBox]
  set east [[lindex $partitions [expr {[llength $partitions] / 2}]] getBBox]
  set middle [microns [expr {([$west xMax] + [$east xMin]) / 2}]]
  set offset [expr {([tcl::mathfunc::max {*}$stream] + [tcl::mathfunc::min {*}$stream]) / 2 - $middle}]
  if {$span > $stream_span_limit || abs($offset) > 10.0} {
    fail [format "the expected stream spans %.1f um, centred %.1f um off the middle channel" $span $offset]
  } else {
    pass [format "expected stream over %.1f um on the middle channel" $span]
  }
}

# scan: every flop on a chain, one clock per chain, none too long or starting or ending on a synchroniser
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      set input CLK
    } elseif {[string match *mux2* $master]} {
      set input A0
    } else {
      set input A
    }
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# loads of a net, seen through buffers and inverters
proc loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [concat $found [loads [$output getNet]]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match $spare_pattern [$inst getName]]} {
    continue
  }
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] flops have no scan input, [lindex $plain_flops 0] first"
}

array unset on_chain
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    continue
  }
  set sinks [loads [$bterm getNet]]
  lassign [lindex $sinks 0] kind sink
  if {[llength $sinks] == 1 && $kind eq "pin" && [[[$sink getInst] getMaster] isBlock]} {
    continue
  }
  incr chains
  set chain {}
  set domains {}
  set end ""
  while {1} {
    set next {}
    foreach pair $sinks {
      lassign $pair kind sink
      if {$kind eq "port"} {
        if {[string match scan_out* [$sink getName]]} {
          set end [$sink getName]
        }
      } elseif {[[$sink getMTerm] getName] eq "SCD"} {
        lappend next [$sink getInst]
      }
    }
    if {$end ne "" || [llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[info exists on_chain([$flop getName])]} {
      fail "[$flop getName] is on two chains or a loop"
      break
    }
    set on_chain([$flop getName]) [$bterm getName]
    lappend chain $flop
    set domain [clock_root [$flop findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set sinks [loads [[$flop findITerm Q] getNet]]
  }
  set name [$bterm getName]
  if {$end eq ""} {
    fail "chain from $name stops after [llength $chain] flops ([llength $next] next scan inputs)"
    continue
  }
  if {[llength $chain] > $chain_limit} {
    fail "chain $name to $end holds [llength $chain] flops, over $chain_limit"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] eq ""} {
    fail "chain $name to $end crosses clock domains: $domains"
  }
  set first [[lindex $chain 0] getName]
  set last [[lindex $chain end] getName]
  foreach pattern $sync_first_stages {
    if {[string match $pattern $first]} {
      fail "chain $name to $end starts on the synchroniser stage $first"
    }
    if {[string match $pattern $last]} {
      fail "chain $name to $end ends on the synchroniser stage $last"
    }
  }
  pass "chain $name to $end, [llength $chain] flops on [lindex $domains 0]"
}
if {$chains != $scan_chains} {
  fail "$chains chains, not $scan_chains"
}
if {[array size on_chain] != $scan_flops} {
  fail "[expr {$scan_flops - [array size on_chain]}] of $scan_flops scan flops are on no chain"
} else {
  pass "all $scan_flops scan flops on $chains chains"
}

# scan_en reaches every scan flop through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [loads $enable_net]
set direct [llength [$enable_net getITerms]]
set reached 0
foreach pair $enable_loads {
  lassign $pair kind sink
  if {$kind eq "pin" && [[$sink getMTerm] getName] eq "SCE"} {
    incr reached
  }
}
set gates 0
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && ![string match $spare_pattern [$inst getName]]} {
    incr gates
  }
}
if {$reached != $gates} {
  fail "scan_en reaches $reached of $gates scan enable pins"
} elseif {$direct > 64} {
  fail "scan_en drives $direct pins without a buffer tree"
} else {
  pass "scan_en reaches all $gates scan enable pins, $direct pins on the port's own net"
}

# every ram's delay select is tied high
set loose 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match *_DLY [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set high 0
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *tiehi* [[[$driver getInst] getMaster] getName]]} {
          set high 1
        }
      }
      if {[$net getSigType] eq "POWER"} {
        set high 1
      }
    }
    if {!$high} {
      incr loose
      fail "[$macro getName]/[[$iterm getMTerm] getName] is not tied high"
    }
  }
}
if {$loose == 0} {
  pass "every ram delay select tied high"
}

if {$failures > 0} {
  puts "check_floorplan: $design failed $failures checks"
  exit 1
}
puts "check_floorplan: $design passed"
