set_routing_layers -signal $signal_layers
source $rc_file

global_placement -timing_driven -density $place_density
