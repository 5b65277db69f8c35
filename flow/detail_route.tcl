source [file join [file dirname [info script]] common.tcl]
load_stage 7_global_route

set_routing_layers -signal $routing_layers
read_guides [file join $::build_dir 7_global_route.guide]
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $::build_dir 8_route_drc.rpt] -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

save_stage 8_detail_route
