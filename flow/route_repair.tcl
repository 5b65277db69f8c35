source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage_corners 10_detail_route {slow fast}

set reports [file join $::build_dir reports]
set summary [file join $reports 11_timing.txt]
file delete $summary
read_stage_parasitics 10_detail_route
report_corner_timing $summary "routed"

# hold repaired on placement estimates keeps little of its margin on routed wires, which are faster, so it
# is repaired once more on the extracted wires
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides [file join $::build_dir 9_global_route.guide]
set before [net_signatures]
global_route -start_incremental
flow_hook repair
if {![info exists route_hold_margin]} {
    set route_hold_margin $hold_margin
}
repair_hold -hold_margin $route_hold_margin
join_fences
detailed_placement
check_placement -verbose
unroute_changed_nets $before
global_route -end_incremental

route_until_clean [file join $reports 11_route_drc.rpt]

# route checks
check_routed [file join $reports 11_route_drc.rpt]
check_no_antennas [file join $reports 11_antennas.txt]

save_stage 11_route_repair

# the repaired nets are timed on estimates here, and on extracted wires in the fill stage
report_corner_timing $summary "repaired"
