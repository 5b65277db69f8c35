source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# one tie cell a load, next to it
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# a buffer at every port
if {[info exists port_buffer]} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
    buffer_remaining_inputs $port_buffer
    unbuffer_partition_ports
    keep_port_buffers
}

# the library's own fanout limit, which the constraints do not repeat
set_max_fanout $max_fanout [current_design]
repair_design

join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage 6_detail_place

# placed timing, ideal clocks
set reports [file join $::build_dir reports]
file mkdir $reports
estimate_parasitics -placement
report_worst_paths 10 [file join $reports 6_worst_paths.txt]
# port budgets count on the clock tree's insertion, which ideal clocks lack, so the registers' own paths are listed apart
report_worst_paths 10 [file join $reports 6_worst_register_paths.txt] \
    -from [all_registers -clock_pins] -to [all_registers -data_pins]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
    > [file join $reports 6_paths.txt]
report_tns > [file join $reports 6_summary.txt]
report_worst_slack -max >> [file join $reports 6_summary.txt]
report_wns >> [file join $reports 6_summary.txt]
report_worst_slack -min >> [file join $reports 6_summary.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> [file join $reports 6_summary.txt]
report_design_area >> [file join $reports 6_summary.txt]
