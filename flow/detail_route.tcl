source [file join [file dirname [info script]] common.tcl]
load_stage 9_global_route

set_routing_layers -signal $routing_layers
read_guides [file join $::build_dir 9_global_route.guide]
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $::build_dir reports 10_route_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

save_stage 10_detail_route
