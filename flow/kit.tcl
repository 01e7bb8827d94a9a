set pdk [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_dir [file join $pdk sg13g2_stdcell]
set sram_dir [file join $pdk sg13g2_sram]

# the sram views share the cells' corner names except at fast, where they are characterised at -55 C
# a session with several corners names each before sourcing this file
if {![info exists corner]} {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# every flop of the kit has a reset pin, and each has a scan twin with the same pins plus SCD and SCE
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# rows and the cells' routing grid
set row_height 3.78
set site_width 0.48

# Sign-off reads the open flow's technology LEF, whose via rules are viagen56 and viagen67 where the
# kit's are viaTop1Array and viaTop2Array, so the flow reads the same LEF or its DEF fails there (ODB-0167).
set platform_lef_dir [file join $::env(PLATFORM_DIR) lef]
set kit_lefs [list [file join $platform_lef_dir sg13g2_tech.lef] [file join $platform_lef_dir sg13g2_stdcell.lef]]
set kit_libs [list [file join $cell_dir lib sg13g2_stdcell_$cell_corner($corner).lib]]
foreach macro $macros {
  lappend kit_lefs [file join $sram_dir lef $macro.lef]
  lappend kit_libs [file join $sram_dir lib ${macro}_$sram_corner($corner).lib]
}

# a partition's own views, written from its placed database
if {[info exists partition]} {
  lappend kit_lefs [file join build $partition views $partition.lef]
  lappend kit_libs [file join build $partition views ${partition}_$corner.lib]
}

# wire values correlated for the kit by the open flow
set rc_file [file join $::env(PLATFORM_DIR) setRC.tcl]
