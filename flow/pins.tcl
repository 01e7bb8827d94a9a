set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set centre [expr {$die_width / 2.0}]

# bits of a bus in index order, or the port itself
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $name]
    }
    if {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq {}} {
    error "pins: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc place_edge {ports positions edge} {
  global pin_layer die_height
  set y [expr {$edge eq "south" ? 0.0 : $die_height}]
  foreach port $ports x $positions {
    place_pin -pin_name $port -layer $pin_layer -location [list [expr {round($x / 0.48) * 0.48}] $y] -force_to_die_boundary
  }
}

proc spread {count low high} {
  set pitch [expr {($high - $low) / $count}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$low + ($i + 0.5) * $pitch}]
  }
  return $positions
}

set device_bits [bus dev_cap]
set hold_bits [bus dev_hold]
set devices [llength $hold_bits]
set capture_width [expr {[llength $device_bits] / $devices}]
set expected [concat [bus exp_data] [bus exp_mask] [bus exp_addr] [bus exp_valid]]

if {$design eq "cfm_quad"} {

  # south edge: clk_core at the centre inside the expected stream, two devices on each side
  set half [expr {[llength $expected] / 2}]
  set ports [concat [lrange $expected 0 [expr {$half - 1}]] clk_core [lrange $expected $half end]]
  set positions {}
  for {set i 0} {$i < [llength $ports]} {incr i} {
    lappend positions [expr {$centre + ($i - $half) * $exp_pin_pitch}]
  }
  place_edge $ports $positions south

  set west [expr {[lindex $positions 0] - $device_pin_gap}]
  set east [expr {[lindex $positions end] + $device_pin_gap}]
  set quarter [expr {($west - $core_margin_x) / ($devices / 2)}]
  for {set device 0} {$device < $devices} {incr device} {
    set ports [concat [lrange $device_bits [expr {$device * $capture_width}] [expr {($device + 1) * $capture_width - 1}]] [lindex $hold_bits $device]]
    if {$device < $devices / 2} {
      set low [expr {$core_margin_x + $device * $quarter}]
    } else {
      set low [expr {$east + ($device - $devices / 2) * $quarter}]
    }
    place_edge $ports [spread [llength $ports] $low [expr {$low + $quarter}]] south
  }

  # north edge: centred over the north channel, which leads to the crossbar strip
  set ports {}
  foreach name {rst_core_n scan_en scan_in scan_out cfg_dev_enable cfg_hold_react drn_credit drn_valid drn_dev drn_data evt_fail evt_drop evt_skip evt_busy} {
    set ports [concat $ports [bus $name]]
  }
  set low [expr {$centre - [llength $ports] * $north_pin_pitch / 2.0}]
  place_edge $ports [spread [llength $ports] $low [expr {$low + [llength $ports] * $north_pin_pitch}]] north

} else {

  # south edge: each device under its partition pins, expected stream over the middle channel
  set quads [instances_of $partition]
  set local_devices [expr {$devices / [llength $quads]}]
  set ideal {}
  set ports {}
  for {set device 0} {$device < $devices} {incr device} {
    set quad [$block findInst [lindex $quads [expr {$device / $local_devices}]]]
    set local [expr {$device % $local_devices}]
    for {set bit 0} {$bit <= $capture_width} {incr bit} {
      if {$bit < $capture_width} {
        lappend ports [lindex $device_bits [expr {$device * $capture_width + $bit}]]
        set pin "dev_cap\[[expr {$local * $capture_width + $bit}]\]"
      } else {
        lappend ports [lindex $hold_bits $device]
        set pin "dev_hold\[$local\]"
      }
      set box [[$quad findITerm $pin] getBBox]
      lappend ideal [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }

  set middle_west [microns [[[$block findInst [lindex $quads [expr {[llength $quads] / 2 - 1}]]] getBBox] xMax]]
  set middle_east [microns [[[$block findInst [lindex $quads [expr {[llength $quads] / 2}]]] getBBox] xMin]]
  set middle [expr {($middle_west + $middle_east) / 2.0}]
  set exp_low [expr {$middle - $exp_pin_span / 2.0}]
  set exp_high [expr {$middle + $exp_pin_span / 2.0}]
  place_edge $expected [spread [llength $expected] $exp_low $exp_high] south

  set upload [concat [bus up_data] [bus up_valid] [bus up_ready]]
  set upload_high [expr {$die_width - $core_margin_x}]
  set upload_low [expr {$upload_high - [llength $upload] * $upload_pin_pitch}]
  place_edge $upload [spread [llength $upload] $upload_low $upload_high] south

  # devices 0 to 7 are pushed west of the stream, 8 to 15 east of it and west of the upload
  set split [expr {[llength $ports] / 2}]
  set limit [expr {$exp_low - $device_pin_pitch}]
  for {set i [expr {$split - 1}]} {$i >= 0} {incr i -1} {
    set x [expr {min([lindex $ideal $i], $limit)}]
    lset ideal $i $x
    set limit [expr {$x - $device_pin_pitch}]
  }
  set limit [expr {$exp_high + $device_pin_pitch}]
  for {set i $split} {$i < [llength $ports]} {incr i} {
    set x [expr {max([lindex $ideal $i], $limit)}]
    lset ideal $i $x
    set limit [expr {$x + $device_pin_pitch}]
  }
  set limit [expr {$upload_low - $device_pin_pitch}]
  for {set i [expr {[llength $ports] - 1}]} {$i >= $split} {incr i -1} {
    set x [expr {min([lindex $ideal $i], $limit)}]
    lset ideal $i $x
    set limit [expr {$x - $device_pin_pitch}]
  }
  if {[lindex $ideal 0] < $core_margin_x || [lindex $ideal $split] < $exp_high} {
    error "pins: the device pins do not fit on the south edge"
  }
  place_edge $ports $ideal south

  # north edge: clk_core at the centre, the other clocks and resets beside it
  set west {}
  foreach name {axil_awaddr axil_awvalid axil_awready axil_wdata axil_wstrb axil_wvalid axil_wready axil_bresp axil_bvalid axil_bready axil_araddr axil_arvalid axil_arready axil_rdata axil_rresp axil_rvalid axil_rready rst_cfg_n rst_core_n clk_cfg} {
    set west [concat $west [bus $name]]
  }
  set east {}
  foreach name {clk_up scan_clk rst_up_n test_mode scan_en scan_in scan_out} {
    set east [concat $east [bus $name]]
  }
  set ports [concat $west clk_core $east]
  set positions {}
  for {set i 0} {$i < [llength $ports]} {incr i} {
    lappend positions [expr {$centre + ($i - [llength $west]) * $north_pin_pitch}]
  }
  place_edge $ports $positions north
}

# every port must have been placed above
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "pins: port [$bterm getName] has no place"
  }
}
