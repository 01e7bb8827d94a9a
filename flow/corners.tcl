# setup at slow and hold at fast, each with its own cell, sram and partition views
define_corners slow fast
foreach corner {slow fast} {
  source [file join $flow_dir kit.tcl]
  foreach lib $kit_libs {
    read_liberty -corner $corner $lib
  }
  set corner_libraries($corner) $kit_libs
}
