source [file join [file dirname [info script]] common.tcl]

# the port budgets refer to the registers' mean arrival, which the constraints take from the built tree
set ::clock_tree_built 1
load_stage_corners 7_scan_order {slow fast}

set_routing_layers -signal $routing_layers
estimate_parasitics -placement
set reports [file join $::build_dir reports]
file mkdir $reports
set summary [file join $reports 8_timing.txt]
file delete $summary
report_corner_timing $summary "after the tree"

set_max_fanout $max_fanout [current_design]
flow_hook repair
if {![info exists repair_slew_margin]} {
    set repair_slew_margin 0
}
repair_design -slew_margin $repair_slew_margin

# sizing first, and buffers only where sizing leaves a path short of the floor
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
if {![info exists setup_buffer_floor]} {
    set setup_buffer_floor $setup_margin
}
puts "repair: worst setup slack [format %.3f [worst_slack -max]] ns after sizing, buffering below $setup_buffer_floor ns"
if {[worst_slack -max] < $setup_buffer_floor} {
    repair_timing -setup -setup_margin $setup_margin
}

# memory inputs ask up to 1.09 ns of hold at the slow corner and the rx inputs about the tree's fast insertion,
# so hold is padded to a margin at both corners rather than to zero
repair_hold -hold_margin $hold_margin
report_corner_timing $summary "after repair"

join_fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing $summary "legalized"

save_stage 8_cts_repair

report_worst_paths 10 [file join $reports 8_worst_paths.txt]
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap} \
    > [file join $reports 8_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 8_limits.txt]
report_design_area >> $summary
