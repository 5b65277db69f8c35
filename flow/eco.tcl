source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set input [flow_env ECO_INPUT 12_fill]
set stage [flow_env ECO_STAGE 13_eco]
load_stage_scenes $input

set reports [file join $::build_dir reports]
set summary [file join $reports ${stage}_timing.txt]
file delete $summary
set violations [report_scene_timing $summary "$input, extracted"]

# the layout is passed on as it was read, so that the stages after it see the same content; the copy is dated
# now, since it keeps the input's date and make would then find the stage out of date every time
# a path that meets but falls short of the setup margin is repaired as a violation is
set short 0
foreach scene [get_scenes] {
    foreach path_end [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $eco_setup_margin] {
        incr short
    }
}
if {$violations == 0 && $short == 0} {
    foreach suffix {odb def} {
        set file [file join $::build_dir $stage.$suffix]
        file copy -force [file join $::build_dir $input.$suffix] $file
        file mtime $file [clock seconds]
    }
    puts "eco: nothing to fix, $input passed on unchanged"
    exit 0
}
puts "eco: $violations violations and $short endpoints short of the setup margin to fix"

# repair in place, the clock tree and the nets of ports on partition pins held
set fixed [fixed_objects]
set masters [cell_masters]
remove_fillers
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides [file join $::build_dir 9_global_route.guide]
set before [net_signatures]
global_route -start_incremental
flow_hook repair
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[drives_clock $inst] && ![$inst isDoNotTouch]} {
        lappend held $inst
    }
}
foreach net [partition_port_nets] {
    if {![$net isDoNotTouch]} {
        lappend held $net
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin [expr {max($eco_setup_margin, $::scene_slack_margin)}] -skip_pin_swap \
    -skip_gate_cloning -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_hold -hold_margin [expr {max($eco_hold_margin, $::scene_slack_margin)}] -skip_cell_moves \
    -skip_placing_again
buffer_hold_leftovers $eco_hold_buffer
pad_open_outputs $eco_port_hold_buffer func_slow
foreach object $held {
    $object setDoNotTouch 0
}
report_cell_changes $masters

# legalize and route the changed nets
join_fences
legalize_changed_cells $masters
unroute_changed_nets $before
global_route -end_incremental
route_until_clean [file join $reports ${stage}_route_drc.rpt]

filler_placement $filler_cells
global_connect
check_placement -verbose

# checks
check_routed [file join $reports ${stage}_route_drc.rpt]
check_no_antennas [file join $reports ${stage}_antennas.txt]
drt::check_drc -output_file [file join $reports ${stage}_drc.rpt]
check_routed [file join $reports ${stage}_drc.rpt]
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_fixed_objects $fixed

save_stage $stage
