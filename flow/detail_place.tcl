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

# tie cells shared: the loads of each master in groups of at most the fanout limit, each load within tie_reach of the
# group's first one, on the tie of that load, which moves to the group's centre; memory pins share only among
# themselves and within tie_reach_memory, because their small gate area let a 40 um Metal2 wire along the pin row
# break the antenna rule (ratio 216 against 200)
proc share_ties {master_name} {
    set block [ord::get_db_block]
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
            continue
        }
        set output [output_iterm_of $inst]
        set net [$output getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend loads [list $iterm $x $y [[[$iterm getInst] getMaster] isBlock]]
            }
        }
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    set reach [dbu $::tie_reach]
    set memory_reach [dbu $::tie_reach_memory]
    set taken [dict create]
    set ties 0
    set removed 0
    for {set first 0} {$first < [llength $loads]} {incr first} {
        if {[dict exists $taken $first]} {
            continue
        }
        lassign [lindex $loads $first] seed seed_x seed_y seed_memory
        set limit [expr {$seed_memory ? $memory_reach : $reach}]
        set near {}
        for {set other [expr {$first + 1}]} {$other < [llength $loads]} {incr other} {
            lassign [lindex $loads $other] iterm x y memory
            if {$x - $seed_x > $reach} {
                break
            }
            set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$distance <= $limit && $memory == $seed_memory && ![dict exists $taken $other]} {
                lappend near [list $other $distance]
            }
        }
        set group [list $first]
        foreach entry [lrange [lsort -integer -index 1 $near] 0 [expr {$::max_fanout - 2}]] {
            lappend group [lindex $entry 0]
        }

        set net [$seed getNet]
        set tie [[output_iterm $net] getInst]
        set sum_x 0
        set sum_y 0
        foreach index $group {
            dict set taken $index 1
            lassign [lindex $loads $index] iterm x y
            incr sum_x $x
            incr sum_y $y
            set old [$iterm getNet]
            if {$old eq $net} {
                continue
            }
            set old_tie [[output_iterm $old] getInst]
            $iterm disconnect
            $iterm connect $net
            if {[llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $old_tie
                odb::dbNet_destroy $old
                incr removed
            }
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        # a tie takes its load's name with a suffix, which the synchronizer pattern would then match
        $tie rename "[string map {sg13g2_ ""} $master_name]_$ties"
        incr ties
    }
    puts "ties: $master_name drives [llength $loads] loads from $ties cells, $removed removed"
}
share_ties sg13g2_tielo
share_ties sg13g2_tiehi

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
