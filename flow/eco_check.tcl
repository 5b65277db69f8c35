source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set stage [flow_env ECO_STAGE 13_eco]
load_stage_scenes $stage

set summary [file join $::build_dir reports ${stage}_check.txt]
file delete $summary
set violations [report_scene_timing $summary "$stage, extracted again"]
if {$violations > 0} {
    foreach scene [get_scenes] {
        report_checks -scenes $scene -path_delay min_max -slack_max $::scene_slack_margin -group_path_count 10 \
            -endpoint_path_count 1 -format end
        report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    error "check: $violations timing and limit violations left in $stage at some mode and corner"
}
puts "check: no timing or limit violation at any mode and corner"
