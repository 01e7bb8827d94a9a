set_routing_layers -signal $signal_layers
source [file join $flow_dir rc.tcl]

global_placement -timing_driven -density $place_density
