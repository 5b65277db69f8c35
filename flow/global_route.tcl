source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage_corners 8_cts_repair {slow fast}

protect_input_pins $antenna_diode
join_fences
detailed_placement
check_placement -verbose

set_routing_layers -signal $routing_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $::build_dir 9_congestion.rpt] -verbose

repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement -verbose
check_antennas -report_file [file join $::build_dir reports 9_antennas.txt]

save_stage 9_global_route
write_guides [file join $::build_dir 9_global_route.guide]

set reports [file join $::build_dir reports]
set summary [file join $reports 9_timing.txt]
file delete $summary
estimate_parasitics -global_routing
report_corner_timing $summary "global routes"
report_worst_paths 10 [file join $reports 9_worst_paths.txt]
check_clock_trees [file join $reports 9_clock_trees.txt]
