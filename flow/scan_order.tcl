source [file join [file dirname [info script]] common.tcl]

# a level without a window keeps the chains of its stitch, and the layout is passed on as it was read, dated now
# so that make does not find the stage out of date
if {![info exists scan_order_window]} {
    foreach suffix {odb def} {
        set file [file join $::build_dir 7_scan_order.$suffix]
        file copy -force [file join $::build_dir 7_cts.$suffix] $file
        file mtime $file [clock seconds]
    }
    puts "scan order: no window set, 7_cts passed on unchanged"
    exit 0
}

set ::clock_tree_built 1
load_stage_corners 7_cts {slow fast}
set_routing_layers -signal $routing_layers
estimate_parasitics -placement
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# the early clock arrival at a flop, which is the fast corner's
proc clock_arrival {inst} {
    return [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
}

# the stitch's regions: the west end and the fenced east column at the top, one slice a phy in a partition
set top_level [expr {[llength [partition_instances]] > 0}]
set core_left [microns [[$block getCoreArea] xMin]]
set slice_width [expr {[microns [[$block getCoreArea] dx]] / $phys_per_level}]
proc region {inst} {
    if {$::top_level} {
        return [expr {[$inst getGroup] ne "NULL"}]
    }
    return [expr {int(([lindex [centre $inst] 0] - $::core_left) / $::slice_width)}]
}

proc sync_owner {inst} {
    if {![regexp $::sync_flop_pattern [$inst getName] -> owner stage bit]} {
        return ""
    }
    return "$owner$bit"
}

# the chains as stitched: every element with the net that feeds its scan pin now, and the element before it
set chains {}
set feeding [dict create]
set stitched_before [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_scan_chain $chain] elements fault
    if {$fault ne ""} {
        error "scan order: $fault"
    }
    set previous ""
    foreach element $elements {
        lassign $element inst pin
        dict set feeding [$inst getName] [[$inst findITerm $pin] getNet]
        dict set stitched_before [$inst getName] $previous
        set previous [$inst getName]
    }
    lappend chains $elements
}

# units: a flop alone, or a synchronizer's stages together. Each carries its head and tail flop, their
# arrivals, and the places of head and tail
proc make_unit {elements} {
    set head [lindex $elements 0 0]
    set tail [lindex $elements end 0]
    return [dict create elements $elements head_arrival [clock_arrival $head] tail_arrival [clock_arrival $tail] \
        head [centre $head] tail [centre $tail]]
}

# a chain falls into runs of flops of one domain and region, between lockups and region changes; each run
# keeps its last unit, which launches into a lockup, across the strip or to scan_out
proc runs_of {elements} {
    set runs {}
    set run {}
    set previous ""
    foreach element $elements {
        lassign $element inst pin
        if {$pin eq "D"} {
            if {[llength $run] > 0} {
                lappend runs [list flops $run]
                set run {}
            }
            lappend runs [list lockup [list $element]]
            set previous ""
            continue
        }
        set key [list [clock_domain [$inst findITerm CLK]] [region $inst]]
        if {$previous ne "" && $key ne $previous} {
            lappend runs [list flops $run]
            set run {}
        }
        set owner [sync_owner $inst]
        if {$owner ne "" && [llength $run] > 0 && [sync_owner [lindex $run end end 0]] eq $owner} {
            lset run end [concat [lindex $run end] [list $element]]
        } else {
            lappend run [list $element]
        }
        set previous $key
    }
    if {[llength $run] > 0} {
        lappend runs [list flops $run]
    }
    return $runs
}

# a hop into a unit is safe for hold when the unit's clock comes no later than the launching tail's, within the
# window
proc hop_allowed {from to} {
    if {$from eq ""} {
        return 1
    }
    return [expr {[dict get $to head_arrival] <= [dict get $from tail_arrival] + $::scan_order_window}]
}

proc hop_length {from to start} {
    set point [expr {$from eq "" ? $start : [dict get $from tail]}]
    return [distance $point [dict get $to head]]
}

# latest first: the next unit is the nearest of those whose arrival lies within the window of the latest one left
proc order_units {units start} {
    set fixed [lindex $units end]
    set left [lrange $units 0 end-1]
    set ordered {}
    set point $start
    while {[llength $left] > 0} {
        set latest [tcl::mathfunc::max {*}[lmap unit $left {dict get $unit head_arrival}]]
        set best -1
        set index 0
        foreach unit $left {
            if {[dict get $unit head_arrival] >= $latest - $::scan_order_window} {
                set length [distance $point [dict get $unit head]]
                if {$best < 0 || $length < $best_length} {
                    set best $index
                    set best_length $length
                }
            }
            incr index
        }
        set unit [lindex $left $best]
        lappend ordered $unit
        set left [lreplace $left $best $best]
        set point [dict get $unit tail]
    }
    lappend ordered $fixed
    return $ordered
}

# then each unit but the last moves next to one of its nearest units wherever that shortens the run and every
# hop it touches stays allowed
proc shorten_run {units start} {
    set count [llength $units]
    set neighbours [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set from [dict get [lindex $units $i] head]
        set near {}
        for {set j 0} {$j < $count} {incr j} {
            if {$j != $i} {
                lappend near [list $j [distance $from [dict get [lindex $units $j] head]]]
            }
        }
        dict set neighbours $i [lmap entry [lrange [lsort -real -index 1 $near] 0 11] {lindex $entry 0}]
    }
    # positions hold unit numbers, so that a unit is found again after moves
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions $i
    }
    for {set pass 0} {$pass < 6} {incr pass} {
        set moved 0
        for {set number 0} {$number < $count - 1} {incr number} {
            set i [lsearch -exact -integer $positions $number]
            if {$i == $count - 1} {
                continue
            }
            set unit [lindex $units $number]
            set before [expr {$i > 0 ? [lindex $units [lindex $positions [expr {$i - 1}]]] : ""}]
            set after [lindex $units [lindex $positions [expr {$i + 1}]]]
            if {![hop_allowed $before $after]} {
                continue
            }
            set gain [expr {[hop_length $before $unit $start] + [hop_length $unit $after $start] - [hop_length $before $after $start]}]
            set best_gain 1e-6
            set best -1
            foreach near [dict get $neighbours $number] {
                set j [lsearch -exact -integer $positions $near]
                foreach place [list $j [expr {$j + 1}]] {
                    if {$place == $i || $place == $i + 1 || $place > $count - 1} {
                        continue
                    }
                    set previous [expr {$place > 0 ? [lindex $units [lindex $positions [expr {$place - 1}]]] : ""}]
                    set next [lindex $units [lindex $positions $place]]
                    if {![hop_allowed $previous $unit] || ![hop_allowed $unit $next]} {
                        continue
                    }
                    set cost [expr {[hop_length $previous $unit $start] + [hop_length $unit $next $start] - [hop_length $previous $next $start]}]
                    if {$gain - $cost > $best_gain} {
                        set best_gain [expr {$gain - $cost}]
                        set best $place
                    }
                }
            }
            if {$best >= 0} {
                set positions [lreplace $positions $i $i]
                set positions [linsert $positions [expr {$best < $i ? $best : $best - 1}] $number]
                incr moved
            }
        }
        if {$moved == 0} {
            break
        }
    }
    return [lmap number $positions {lindex $units $number}]
}

proc run_length {units start} {
    set total 0.0
    set previous ""
    foreach unit $units {
        set total [expr {$total + [hop_length $previous $unit $start]}]
        set previous $unit
    }
    return $total
}

proc hops_against {units} {
    set count 0
    set previous ""
    foreach unit $units {
        if {![hop_allowed $previous $unit]} {
            incr count
        }
        set previous $unit
    }
    return $count
}

# order each run; the first unit of a run is fed from scan_in, a lockup or across the strip, whose net and
# repeaters stay, so the run starts from that net's driver
file mkdir [file join $::build_dir reports]
set report [open [file join $::build_dir reports 7_scan_order.txt] w]
puts $report [format "%-6s %5s %6s %10s %10s %8s %8s" chain runs units "length_um" "after_um" against after]
set new_chains {}
set assignments {}
set summary {0.0 0.0 0 0}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set elements {}
    set totals {0.0 0.0 0 0}
    set units_in_chain 0
    set run_count 0
    foreach run [runs_of [lindex $chains $chain]] {
        lassign $run kind members
        if {$kind eq "lockup"} {
            lappend elements {*}$members
            continue
        }
        incr run_count
        set head [lindex $members 0 0 0]
        set driver [output_iterm [dict get $feeding [$head getName]]]
        if {$driver ne ""} {
            set start [centre [$driver getInst]]
        } else {
            set start [centre [lindex [[dict get $feeding [$head getName]] getBTerms] 0]]
        }
        set units [lmap member $members {make_unit $member}]
        incr units_in_chain [llength $units]
        set arrivals [lmap unit $units {dict get $unit head_arrival}]
        set ordered $units
        if {[llength $units] > 2 && [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > $scan_order_window} {
            set ordered [shorten_run [order_units $units $start] $start]
        }
        lassign $totals length after against against_after
        set totals [list [expr {$length + [run_length $units $start]}] [expr {$after + [run_length $ordered $start]}] \
            [expr {$against + [hops_against $units]}] [expr {$against_after + [hops_against $ordered]}]]
        # the first unit takes the net that fed the run, and each other unit its predecessor's output unless
        # the pair is unchanged
        set previous ""
        foreach unit $ordered {
            set head [lindex [dict get $unit elements] 0 0]
            if {$previous eq ""} {
                lappend assignments $head [dict get $feeding [[lindex $members 0 0 0] getName]]
            } elseif {[dict get $stitched_before [$head getName]] eq [$previous getName]} {
                lappend assignments $head [dict get $feeding [$head getName]]
            } else {
                lappend assignments $head [[$previous findITerm Q] getNet]
            }
            set previous [lindex [dict get $unit elements] end 0]
            lappend elements {*}[dict get $unit elements]
        }
    }
    puts $report [format "%-6d %5d %6d %10.1f %10.1f %8d %8d" $chain $run_count $units_in_chain {*}$totals]
    set summary [lmap sum $summary value $totals {expr {$sum + $value}}]
    lappend new_chains $elements
}
close $report
puts [format "scan order: runs %.1f um long as stitched, %.1f um ordered; %d hops into a clock later by more than the window as stitched, %d ordered" {*}$summary]

# restitch; a repeater of the stitched order that feeds nothing now goes, with any before it that fed only it
set moved 0
set left {}
foreach {inst net} $assignments {
    set iterm [$inst findITerm SCD]
    set old [$iterm getNet]
    if {$old eq $net} {
        continue
    }
    $iterm disconnect
    $iterm connect $net
    lappend left $old
    incr moved
}
set removed 0
set gone [dict create]
while {[llength $left] > 0} {
    set net [lindex $left 0]
    set left [lrange $left 1 end]
    if {[dict exists $gone $net] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [output_iterm $net]
    if {$driver eq "" || [repeater_output [$driver getInst]] eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} {
        error "scan order: [$inst getName] is kept, but feeds nothing once the chains are ordered"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend left [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    dict set gone $net 1
    odb::dbNet_destroy $net
    incr removed
}
puts "scan order: $moved scan data pins restitched, $removed repeaters of the stitched order removed"

# the chains now read as ordered, with the lengths and lockups of the stitch report
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_scan_chain $chain] elements fault
    if {$fault ne ""} {
        error "scan order: $fault"
    }
    set traced [lmap element $elements {list [[lindex $element 0] getName] [lindex $element 1]}]
    set intended [lmap element [lindex $new_chains $chain] {list [[lindex $element 0] getName] [lindex $element 1]}]
    if {$traced ne $intended} {
        error "scan order: chain $chain does not read as ordered"
    }
    lappend lengths [list [llength [lsearch -all -index 1 $elements SCD]] [llength [lsearch -all -index 1 $elements D]]]
}
set handle [open [file join $::build_dir scan_chains.txt]]
gets $handle
set stitched {}
while {[gets $handle line] >= 0} {
    lappend stitched [lrange $line 1 2]
}
close $handle
if {$stitched ne $lengths} {
    error "scan order: chain lengths and lockups $lengths differ from the stitch report's $stitched"
}
check_sync_first_stages $sync_flop_pattern

save_stage 7_scan_order
