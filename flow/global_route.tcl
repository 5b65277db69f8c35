source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $::build_dir 7_congestion.rpt] -verbose

save_stage 7_global_route
write_guides [file join $::build_dir 7_global_route.guide]
