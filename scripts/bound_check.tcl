# writes the top's constraints as the timer resolved them, one file a mode
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set corner slow
source flow/kit.tcl
foreach lef [concat $kit_lefs [list $::env(QUAD_LEF)]] {
  read_lef $lef
}
foreach library [concat $kit_libs [list $::env(QUAD_VIEW)]] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design cfm_top

# func.sdc as sign-off reads it, then the flow's additions on top of it
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 6 [file join $::env(OUT) func.sdc]
if {[info exists ::env(FLOW_SDC)]} {
  read_sdc $::env(FLOW_SDC)
  write_sdc -no_timestamp -digits 6 [file join $::env(OUT) flow.sdc]
}
exit 0
