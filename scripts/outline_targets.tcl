set utilisation_target 0.53
set channel_limit 25.0
set aspect_target 2.2
set aspect_tolerance 0.1

set rows {}
proc row {figure value target result} {
  global rows
  lappend rows [join [list $figure $value $target $result] \t]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {$::env(LEVEL) eq "cfm_quad"} {

  # partition at the floorplan: cell area over the core less macros and halos
  read_db $::env(DB)
  source flow/cfm_quad.tcl
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell_area 0.0
  set spare_area 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $spare_pattern [$inst getName]]} {
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    } elseif {[$master isBlock]} {
      set box [$inst getBBox]
      set width [expr {min([microns [$box xMax]] + $bank_halo, [microns [$core xMax]]) - max([microns [$box xMin]] - $bank_halo, [microns [$core xMin]])}]
      set height [expr {min([microns [$box yMax]] + $bank_halo, [microns [$core yMax]]) - max([microns [$box yMin]] - $bank_halo, [microns [$core yMin]])}]
      set blocked [expr {$blocked + max($width, 0) * max($height, 0)}]
    } elseif {![regexp {fill|decap|tap} [$master getName]]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilisation [expr {$cell_area / ($core_area - $blocked)}]

  # The spares go in after the core is sized, so the target holds for the design's own cells.
  set with_spares [expr {($cell_area + $spare_area) / ($core_area - $blocked)}]
  row [format "partition starting utilisation, spares aside (%.3f with them)" $with_spares] [format %.3f $utilisation] $utilisation_target \
    [expr {abs($utilisation - $utilisation_target) <= 0.005 ? "PASS" : "FAIL"}]

} else {

  # top: die outline and the channels between partitions
  read_db $::env(DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  row "die outline ${width} x ${height} um" [format %.2f $aspect] "$aspect_target +-$aspect_tolerance" \
    [expr {abs($aspect - $aspect_target) <= $aspect_tolerance ? "PASS" : "FAIL"}]

  # the long side is south when the south edge is the wider one and holds the capture pins
  set south 0
  set elsewhere 0
  foreach bterm [$block getBTerms] {
    if {![string match dev_* [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] == [$die yMin]} {
          incr south
        } else {
          incr elsewhere
        }
      }
    }
  }
  row "long side south, dev_ pins on it" "$south of [expr {$south + $elsewhere}]" "all" \
    [expr {$width > $height && $south > 0 && $elsewhere == 0 ? "PASS" : "FAIL"}]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
  if {[llength $partitions] != 4} {
    row "partitions in a row" [llength $partitions] 4 FAIL
  }
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [lindex $partitions [expr {$index - 1}]]
    set east [lindex $partitions $index]
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set low [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set high [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    set cells 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > [[$west getBBox] xMax] && [$box xMin] < [[$east getBBox] xMin] && [$box yMax] > $low && [$box yMin] < $high} {
        incr cells
      }
    }
    row "channel [$west getName] to [$east getName], $cells cells in it" [format %.2f $gap] "<= $channel_limit" \
      [expr {$gap <= $channel_limit + 0.005 && $cells == 0 ? "PASS" : "FAIL"}]
  }
}

set out [open $::env(OUT) w]
puts $out [join $rows \n]
close $out
puts "outline_targets: [llength $rows] figures written to $::env(OUT)"
