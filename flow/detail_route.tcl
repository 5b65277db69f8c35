source [file join [file dirname [info script]] common.tcl]
load_stage 9_global_route

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides [file join $::build_dir 9_global_route.guide]
set reports [file join $::build_dir reports]
route_until_clean [file join $reports 10_route_drc.rpt]

# route checks
check_routed [file join $reports 10_route_drc.rpt]
check_no_antennas [file join $reports 10_antennas.txt]

save_stage 10_detail_route
