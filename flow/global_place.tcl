source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn

check_constrained_endpoints
check_macros $sram_halo
check_supplies

set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 4_global_place
