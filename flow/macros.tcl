set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc on_grid {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

if {$design eq "cfm_quad"} {

  # bank column on the west edge under the north channel, pairs of banks facing a shared channel
  set banks [instances_of $bank_master]
  set y [expr {$core_top - $north_channel - $bank_height}]
  set index [llength $banks]
  foreach orientation {R0 MX R0 MX} gap [list $bank_channel $bank_gap $bank_channel 0] {
    incr index -1
    set y [on_grid $y $core_bottom $row_height]
    place_macro -macro_name [lindex $banks $index] -location [list $core_left $y] -orientation $orientation -exact
    set y [expr {$y - $gap - $bank_height}]
  }
  cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

} else {

  # partitions on the site grid and on a row boundary, so that their pins meet the top's tracks
  set quads [instances_of $partition]
  set y [on_grid [expr {$core_bottom + $south_band}] $core_bottom $row_height]
  for {set index 0} {$index < [llength $quads]} {incr index} {
    set x [on_grid [expr {$core_left + $index * ($partition_width + $partition_channel)}] $core_left $site_width]
    place_macro -macro_name [lindex $quads $index] -location [list $x $y] -orientation R0 -exact

    # the channels between partitions carry wires only
    if {$index > 0} {
      set west [microns [[[$block findInst [lindex $quads [expr {$index - 1}]]] getBBox] xMax]]
      create_blockage -region [list $west $y $x [expr {$y + $partition_height}]]
    }
  }

  # fifo rams side by side at the north-east corner, pins facing south
  set fifo [[ord::get_db] findMaster $fifo_master]
  set fifo_width [microns [$fifo getWidth]]
  set fifo_height [microns [$fifo getHeight]]
  set rams [instances_of $fifo_master]
  set x [on_grid [expr {$core_right - [llength $rams] * $fifo_width - ([llength $rams] - 1) * $fifo_gap}] $core_left $site_width]
  set y [on_grid [expr {$core_top - $fifo_height}] $core_bottom $row_height]
  foreach ram $rams {
    place_macro -macro_name $ram -location [list $x $y] -orientation R0 -exact
    set x [on_grid [expr {$x + $fifo_width + $fifo_gap}] $core_left $site_width]
  }
  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macros: %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
  }
}
