source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage_corners 11_route_repair {slow fast}

# filler cells alone: the kit's decap cells break rule M1.b
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 12_fill

# final checks
set reports [file join $::build_dir reports]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_no_antennas [file join $reports 12_antennas.txt]
check_sync_first_stages $sync_flop_pattern
drt::check_drc -output_file [file join $reports 12_drc.rpt]
check_routed [file join $reports 12_drc.rpt]

set summary [file join $reports 12_timing.txt]
file delete $summary
read_stage_parasitics 11_route_repair
report_corner_timing $summary "extracted"
check_clock_trees [file join $reports 12_clock_trees.txt]
report_worst_paths 10 [file join $reports 12_worst_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    > [file join $reports 12_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 12_limits.txt]
report_design_area >> $summary
