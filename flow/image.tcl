set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source [file join $flow_dir $design.tcl]
source [file join $flow_dir kit.tcl]

foreach lef $kit_lefs {
  read_lef $lef
}
read_def $::env(DEF)

# supply wires hide the cells at this scale
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
