# scan_en and the chain ends get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair would pull the registers under the macro pins back towards their other ends
if {[info exists pin_register_cells]} {
  foreach inst $pin_register_cells {
    $inst setPlacementStatus FIRM
  }
}

# Long nets between the device channels, the allocator and the drain are repaired on the legal
# placement, since legalising after the repair moved cells by up to 240 um and undid it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
