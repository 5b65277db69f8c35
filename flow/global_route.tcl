source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage_corners 8_cts_repair {slow fast}

protect_input_pins $antenna_diode

# the router keeps a block's obstruction at the spacing of a wire of minimum width, so a wire beside a
# partition's wide Metal5 shape kept 0.21 um where the spacing table asks 0.24 from 0.39 um wide; each wide
# shape is covered by an obstruction of the top that is larger by the difference
set wide_width [dbu 0.39]
set spacing_difference [dbu 0.03]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set covered 0
foreach inst [partition_instances] {
    if {[$inst getOrient] ne "R0"} {
        error "global_route: [$inst getName] is not placed unmirrored"
    }
    lassign [$inst getLocation] x y
    foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] ne $metal5 || min([$box getDX], [$box getDY]) < $wide_width} {
            continue
        }
        odb::dbObstruction_create [ord::get_db_block] $metal5 \
            [expr {$x + [$box xMin] - $spacing_difference}] [expr {$y + [$box yMin] - $spacing_difference}] \
            [expr {$x + [$box xMax] + $spacing_difference}] [expr {$y + [$box yMax] + $spacing_difference}]
        incr covered
    }
}
puts "global_route: $covered wide Metal5 shapes of the partitions covered"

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
