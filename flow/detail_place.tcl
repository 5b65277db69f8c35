source [file join [file dirname [info script]] common.tcl]
load_stage 5_scan_stitch

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# one tie cell a load, next to it
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage 6_detail_place
