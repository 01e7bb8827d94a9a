# scan_en and the chain ends get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement

# Long nets between the device channels, the allocator and the drain are repaired on the legal
# placement, since legalising after the repair moved cells by up to 240 um and undid it.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
