# supply pins, the rams' own names included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "cfm_quad"} {

  # rails and TopMetal1 stripes, which are the partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}

  # Metal5 straps across the banks' Metal4 supply pins
  define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
  add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset $bank_strap_offset
  add_pdn_connect -grid banks -layers {Metal4 Metal5}
  add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

} else {

  # rails, TopMetal1 stripes in the bands, and TopMetal2 as the chip's grid
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_stripe -grid core -layer TopMetal2 -width $grid_width -pitch $grid_pitch -offset $grid_offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # partitions bring their own TopMetal1 stripes, which only need vias to TopMetal2
  define_pdn_grid -name partitions -macro -cells $partition -grid_over_boundary
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

  define_pdn_grid -name rams -macro -cells $fifo_master -grid_over_boundary
  add_pdn_stripe -grid rams -layer Metal5 -width $fifo_strap_width -pitch $fifo_strap_pitch -offset $fifo_strap_offset
  add_pdn_connect -grid rams -layers {Metal4 Metal5}
  add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
}

pdngen
