source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn

set_routing_layers -signal $routing_layers
global_placement -density $place_density -pad_left 1 -pad_right 1

save_stage 4_global_place
