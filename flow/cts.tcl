source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# the library's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger
set_max_fanout $max_fanout [current_design]
set clock_tree_options {}
flow_hook cts
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$clock_tree_options

# small clocks
mend_small_clocks $clock_mend_buffer

estimate_parasitics -placement
detailed_placement
check_placement -verbose

save_stage 7_cts

# latency and skew by clock, and the memory read clocks against their capture registers
set reports [file join $::build_dir reports]
file mkdir $reports
report_clock_latency -digits 3 > [file join $reports 7_clock_latency.txt]
report_clock_skew -digits 3 >> [file join $reports 7_clock_latency.txt]
check_clock_trees [file join $reports 7_clock_trees.txt]
check_scan_enable_tree $max_fanout
