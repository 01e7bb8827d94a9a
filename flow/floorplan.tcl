read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

# standard-cell area of the synthesized netlist, each flop counted at the size of its scan twin and
# each tie cell once for every input that it holds, as the tie repair below leaves them
set cell_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set master [[ord::get_db] findMaster $scan_twin([$master getName])]
  }
  set copies 1
  if {[string match sg13g2_tie* [$master getName]]} {
    set copies 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set copies [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
  set cell_area [expr {$cell_area + $copies * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: %d cells of %.0f um2, %d macros" [expr {[llength [$block getInsts]] - $macro_count}] $cell_area $macro_count]

if {$design eq "cfm_quad"} {

  # core height for the starting utilisation, with the banks and their halos taken out
  set bank [[ord::get_db] findMaster $bank_master]
  set bank_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]
  set banks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      incr banks
    }
  }
  set blocked [expr {$banks * ($bank_width + $bank_halo) * ($bank_height + 2 * $bank_halo)}]
  set core_height [snap [expr {($cell_area / $core_utilisation + $blocked) / $core_width}] $row_height]

  set column [expr {$north_channel + $banks * $bank_height + ($banks / 2) * $bank_channel + ($banks / 2 - 1) * $bank_gap}]
  if {$core_height < $column + $device_height_min} {
    error "floorplan: core height $core_height um leaves under $device_height_min um below the bank column ($column um)"
  }
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]

} else {

  # partitions in a row between the south and north bands, the upload strip east of them
  set quad [[ord::get_db] findMaster $partition]
  set partition_width [microns [$quad getWidth]]
  set partition_height [microns [$quad getHeight]]
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      incr partitions
    }
  }
  set core_width [snap [expr {$partitions * $partition_width + ($partitions - 1) * $partition_channel + $upload_strip}] $site_width]

  # the core height is the released outline's, and the north band takes what the partitions leave
  set north_band [expr {$core_height - $south_band - $partition_height}]
  if {$north_band < $north_band_min} {
    error "floorplan: the north band is $north_band um, under $north_band_min um"
  }
  puts [format "floorplan: north band %.2f um" $north_band]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]

# tracks on the cells' grid, which the kit's own tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers

# one tie cell for each constant input, so that placement puts it beside its load
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  repair_tie_fanout $tie
}
