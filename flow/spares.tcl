# Spare clusters go in before global placement and stay FIRM, so every later stage works round them.
# Each cluster is a block of rows at a point of its region's grid, with its own tie cells.

set spare_plan [file join $flow_dir ${design}_spares.tsv]
set spare_kinds {}
set spare_regions {}
set handle [open $spare_plan]
foreach line [split [read $handle] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    kind { lappend spare_kinds [lrange $fields 1 3] }
    region { lappend spare_regions [lrange $fields 1 7] }
  }
}
close $handle

set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set tie_low [[ord::get_db] findMaster $spare_tie_low]
set tie_high [[ord::get_db] findMaster $spare_tie_high]

# Spare flops take the ungated clock at build, behind the test clock mux where the level has one, so
# that the tree builder gives each cluster a leaf and a later fix finds its flop already clocked.
set spare_clock_net [[$block findBTerm $spare_clock_port] getNet]
foreach iterm [$spare_clock_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "A0" && [string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
    set spare_clock_net [[[$iterm getInst] findITerm X] getNet]
  }
}

proc spare_rows {block left right y count} {
  set found {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y && [$box yMin] < $y + $count * $::row_pitch && [$box xMin] <= $left && [$box xMax] >= $right} {
      lappend found [list [$box yMin] $row]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set spare_count 0
set spare_area 0.0
foreach region $spare_regions {
  lassign $region region_name x0 y0 x1 y1 columns rows
  set index 0
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set cluster [format "%s%02d" $region_name $index]
      incr index

      # cells of the cluster, widest first, each to the shortest of its rows
      set cells {}
      foreach kind $spare_kinds {
        lassign $kind kind_name master_name copies
        for {set n 0} {$n < $copies} {incr n} {
          lappend cells [list spare_${cluster}_${kind_name}_$n [[ord::get_db] findMaster $master_name]]
        }
      }
      set low_inputs 0
      set high_inputs 0
      foreach cell $cells {
        foreach mterm [[lindex $cell 1] getMTerms] {
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq $spare_clock_pin} {
            continue
          }
          if {[$mterm getName] eq "RESET_B"} { incr high_inputs } else { incr low_inputs }
        }
      }
      set low_ties [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
      set high_ties [expr {($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
      for {set n 0} {$n < $low_ties} {incr n} {
        lappend cells [list spare_${cluster}_tielo_$n $tie_low]
      }
      for {set n 0} {$n < $high_ties} {incr n} {
        lappend cells [list spare_${cluster}_tiehi_$n $tie_high]
      }
      set cells [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
      }}} $cells]
      set widths [lrepeat $spare_cluster_rows 0]
      set slots {}
      foreach cell $cells {
        set shortest 0
        for {set r 1} {$r < $spare_cluster_rows} {incr r} {
          if {[lindex $widths $r] < [lindex $widths $shortest]} { set shortest $r }
        }
        lappend slots [list {*}$cell $shortest [lindex $widths $shortest]]
        lset widths $shortest [expr {[lindex $widths $shortest] + [[lindex $cell 1] getWidth]}]
      }
      set width [tcl::mathfunc::max {*}$widths]

      # lower left on the row and site grid, centred on the grid point
      set centre_x [expr {($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) * $dbu}]
      set centre_y [expr {($y0 + ($row_index + 0.5) * ($y1 - $y0) / $rows) * $dbu}]
      set core [$block getCoreArea]
      set left [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin]) / $site) * $site}]
      set bottom [expr {[$core yMin] + round(($centre_y - $spare_cluster_rows * $row_pitch / 2.0 - [$core yMin]) / $row_pitch) * $row_pitch}]
      set cluster_rows [spare_rows $block $left [expr {$left + $width}] $bottom $spare_cluster_rows]
      if {[llength $cluster_rows] != $spare_cluster_rows} {
        error "spares: cluster $cluster at [expr {$left / $dbu}] [expr {$bottom / $dbu}] finds [llength $cluster_rows] of $spare_cluster_rows rows"
      }
      if {$left < $x0 * $dbu - 1 || $left + $width > $x1 * $dbu + 1 || $bottom < $y0 * $dbu - 1 || $bottom + $spare_cluster_rows * $row_pitch > $y1 * $dbu + 1} {
        error "spares: cluster $cluster leaves region $region_name"
      }

      # place and fix
      set members {}
      foreach slot $slots {
        lassign $slot name master row_number offset
        set row [lindex $cluster_rows $row_number]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$left + $offset}] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend members $inst
        incr spare_count
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }

      # inputs on the cluster's ties, resets high and the rest low
      set low_nets {}
      set high_nets {}
      foreach inst $members {
        set master_name [[$inst getMaster] getName]
        if {$master_name in [list $spare_tie_low $spare_tie_high]} {
          set net [odb::dbNet_create $block [string map {tielo low tiehi high} [$inst getName]]]
          $net setSigType SIGNAL
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
              $iterm connect $net
            }
          }
          if {$master_name eq $spare_tie_low} { lappend low_nets $net } else { lappend high_nets $net }
        }
      }
      set low_used 0
      set high_used 0
      foreach inst $members {
        if {[[$inst getMaster] getName] in [list $spare_tie_low $spare_tie_high]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
            $iterm connect $spare_clock_net
          } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            $iterm connect [lindex $high_nets [expr {$high_used / $spare_tie_fanout}]]
            incr high_used
          } else {
            $iterm connect [lindex $low_nets [expr {$low_used / $spare_tie_fanout}]]
            incr low_used
          }
        }
        if {![string match *_flop_* [$inst getName]]} {
          $inst setDoNotTouch 1
        }
      }
      foreach net [concat $low_nets $high_nets] {
        $net setDoNotTouch 1
      }
    }
  }
}
puts [format "spares: %d cells of %.0f um2 in clusters of %d rows, flops clocked from %s" $spare_count $spare_area \
  $spare_cluster_rows [$spare_clock_net getName]]
