source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set stage 14_func_eco

# the partitions are timed by the views of the build that PARTITION_VIEWS names
proc partition_liberty {suffix} {
    set root [flow_env PARTITION_VIEWS [file join [file dirname $::flow_dir] build]]
    set file [file join $root $::partition_master views ${::partition_master}_$suffix.lib]
    if {![file exists $file]} {
        error "timing: no Liberty of $::partition_master at $file"
    }
    return $file
}

load_stage_scenes $stage
set summary [file join $::build_dir reports ${stage}_check.txt]
file delete $summary
set violations [report_scene_timing $summary "$stage, extracted"]

# recovery and removal of the reset pins behind each new mux, in every scene
set pins {}
proc reset_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend found {*}[reset_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_*_reset_mux_* [$inst getName]]} {
        lappend pins {*}[reset_sinks [[$inst findITerm X] getNet]]
    }
}
set handle [open $summary a]
puts $handle "new reset endpoints: [llength $pins]"
if {[llength $pins] > 0} {
    puts $handle [format "  %-11s %9s %9s  %s" scene recovery removal "worst recovery endpoint"]
    foreach scene [get_scenes] {
        set row [list [$scene name]]
        set worst_pin ""
        foreach delay {max min} {
            set worst ""
            foreach path_end [find_timing_paths -to [get_pins $pins] -path_delay $delay -scenes $scene \
                    -group_path_count 100000 -endpoint_path_count 1] {
                if {![string match "*recovery*" [$path_end check_role]] && ![string match "*removal*" [$path_end check_role]]} {
                    continue
                }
                if {$worst eq "" || [$path_end slack] < $worst} {
                    set worst [$path_end slack]
                    if {$delay eq "max"} {
                        set worst_pin [get_full_name [$path_end pin]]
                    }
                }
            }
            if {$worst eq ""} {
                lappend row untimed
                if {[string match shift_* [$scene name]]} {
                    incr violations
                }
            } else {
                lappend row [format %.3f [expr {$worst * 1e9}]]
            }
        }
        puts $handle [format "  %-11s %9s %9s  %s" {*}$row $worst_pin]
        puts [format "  %-11s %9s %9s  %s" {*}$row $worst_pin]
    }
}
close $handle

if {$violations > 0} {
    foreach scene [get_scenes] {
        report_checks -scenes $scene -path_delay min_max -slack_max $::scene_slack_margin -group_path_count 10 \
            -endpoint_path_count 1 -format end
    }
    error "check: $violations timing and limit violations left in $stage at some mode and corner"
}
puts "check: no timing or limit violation at any mode and corner"
