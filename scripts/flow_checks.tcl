# stage checks and placed-timing report

# every timing endpoint must be constrained once the constraints are read; one fed by a block without
# timing views is not judged until those views exist
proc check_constrained_endpoints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints
    set text [utl::redirectStringEnd]
    set names {}
    set listing 0
    foreach line [split $text \n] {
        if {[regexp {unconstrained endpoints?} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        } else {
            set listing 0
        }
    }
    set faults {}
    set unjudged 0
    foreach name $names {
        set endpoint [get_ports -quiet $name]
        if {$endpoint eq ""} {
            set endpoint [get_pins -quiet $name]
        }
        if {$endpoint ne "" && [fed_by_unviewed_block $endpoint]} {
            incr unjudged
        } else {
            lappend faults $name
        }
    }
    if {$unjudged > 0} {
        puts "check: $unjudged unconstrained endpoints fed by blocks without timing views, not judged"
    }
    if {[llength $faults] > 0} {
        foreach name [lrange $faults 0 19] {
            puts "check: unconstrained endpoint $name"
        }
        error "check: [llength $faults] unconstrained endpoints, first: [lindex $faults 0]"
    }
    puts "check: no unconstrained endpoint"
}

proc fed_by_unviewed_block {endpoint} {
    foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
        if {[get_property $start is_port]} {
            continue
        }
        set master [get_property [get_property $start instance] ref_name]
        if {[sta::find_liberty_cell $master] in {"" NULL}} {
            return 1
        }
    }
    return 0
}

# a constraint that names a missing object is only a warning to the reader, so its output is read back
proc read_sdc_strict {file args} {
    utl::teeStringBegin
    read_sdc {*}$args $file
    set text [utl::teeStringEnd]
    set unmatched [regexp -all -line -inline {^.*WARNING.* not found\..*$} $text]
    if {[llength $unmatched] > 0} {
        error "check: [llength $unmatched] constraints in $file match nothing, first: [lindex $unmatched 0]"
    }
}

# memories and blocks: fixed, inside the core, on the site grid, apart by their halos, and off each other
proc check_macros {halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set margin [dbu $halo]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        # a partition spans the die; a memory must lie in the core
        set area [expr {[[$inst getMaster] getHeight] >= [$die dy] ? $die : $core}]
        if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width != 0 && $area eq $core} {
            lappend faults "$name is off the site grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] + $margin && [$b xMin] < [$a xMax] + $margin \
                    && [$a yMin] < [$b yMax] + $margin && [$b yMin] < [$a yMax] + $margin} {
                lappend faults "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap or lie within the halo"
            }
        }
    }
    if {[llength $faults] > 0} {
        foreach fault $faults {
            puts "check: $fault"
        }
        error "check: [llength $faults] macro faults"
    }
    puts "check: [llength $macros] macros legal"
}

# every supply shape joined; the cells are not judged
proc check_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning
    }
    puts "check: VDD and VSS grids connected"
}

# the worst setup paths over all groups, one per endpoint: slack, start, end, cells on the way, and the
# modules that the named cells on it belong to
proc report_worst_paths {count file args} {
    set path_ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 {*}$args] {
        lappend path_ends [list [$path_end slack] $path_end]
    }
    set handle [open $file w]
    puts $handle [format "%-8s %-6s %-12s %s" slack levels group "start -> end | modules"]
    foreach entry [lrange [lsort -real -index 0 $path_ends] 0 [expr {$count - 1}]] {
        set path_end [lindex $entry 1]
        set pins [lreverse [[$path_end path] pins]]
        set start [lsearch -exact $pins [$path_end startpoint]]
        set pins [lrange $pins [expr {max(0, $start)}] end]
        set cells {}
        set modules {}
        foreach pin $pins {
            if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst]} {
                if {[lindex $cells end] ne $inst} {
                    lappend cells $inst
                }
                if {[regexp {^(.*)\.[^.]+$} $inst -> module] && $module ni $modules} {
                    lappend modules $module
                }
            }
        }
        set levels [expr {max(0, [llength $cells] - 2)}]
        puts $handle [format "%-8.3f %-6d %-12s %s -> %s | %s" [expr {[lindex $entry 0] * 1e9}] $levels \
            [$path_end path_group_name] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [join $modules " "]]
    }
    close $handle
}

# clock trees: insertion and skew of each clock at its registers, by the late arrival at the slow corner;
# clock gates are upstream of the registers that they feed and memories are judged against their capture
# registers, so neither counts in the skew
proc clock_sinks {clock} {
    set registers {}
    set macros {}
    set partitions {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match *gcp* $master]} {
            continue
        }
        if {[info exists ::partition_master] && $master eq $::partition_master} {
            continue
        } elseif {$master in $::macro_masters} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    foreach inst [partition_instances] {
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] eq "input" && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
                lappend partitions $pin
            }
        }
    }
    return [list $registers $macros $partitions]
}

proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc check_clock_trees {file} {
    set handle [open $file w]
    set faults {}
    puts $handle [format "%-10s %8s %8s %8s %8s %8s" clock registers earliest latest skew limit]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set limits {}
        foreach {pattern entry} $::clock_limits {
            if {[string match $pattern $name]} {
                set limits $entry
                break
            }
        }
        lassign [clock_sinks $clock] registers macros partitions
        set arrivals {}
        foreach pin $registers {
            lappend arrivals [late_arrival $pin]
        }
        # a partition's registers lie behind its pin by the partition's own insertion
        foreach pin $partitions {
            set arrival [late_arrival $pin]
            foreach {pattern range} $::partition_clock_insertion {
                if {[string match $pattern $name]} {
                    lassign $range insertion_min insertion_max
                    break
                }
            }
            lappend arrivals [expr {$arrival + $insertion_min}] [expr {$arrival + $insertion_max}]
            puts $handle [format "  %s at %.3f ns, its registers %.3f to %.3f ns" [get_full_name $pin] $arrival \
                [expr {$arrival + $insertion_min}] [expr {$arrival + $insertion_max}]]
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set arrivals [lsort -real $arrivals]
        set earliest [lindex $arrivals 0]
        set latest [lindex $arrivals end]
        set skew [expr {$latest - $earliest}]
        puts $handle [format "%-10s %8d %8.3f %8.3f %8.3f %8s" $name [llength $registers] $earliest $latest $skew \
            [expr {$limits eq "" ? "-" : [dict get $limits skew]}]]
        if {$limits ne ""} {
            if {$latest > [dict get $limits insertion]} {
                lappend faults "$name insertion [format %.3f $latest] ns over [dict get $limits insertion]"
            }
            if {$skew > [dict get $limits skew]} {
                lappend faults "$name skew [format %.3f $skew] ns over [dict get $limits skew]"
            }
        }

        # a memory's read data must not be captured by a clock earlier than the memory's own
        foreach pin $macros {
            if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
                continue
            }
            set inst [get_property $pin instance]
            set port [string index [get_property $pin name] 0]
            set outputs [get_pins -quiet [get_full_name $inst]/${port}_DOUT*]
            if {[llength $outputs] == 0} {
                continue
            }
            set captures {}
            foreach end [get_pins -quiet [get_fanout -from $outputs -endpoints_only -flat]] {
                set capture [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
                if {$capture ne ""} {
                    lappend captures [late_arrival $capture]
                }
            }
            if {[llength $captures] == 0} {
                continue
            }
            set captures [lsort -real $captures]
            set margin [expr {[lindex $captures 0] - [late_arrival $pin]}]
            puts $handle [format "  %s at %.3f ns, %d capture registers from %.3f ns, margin %.3f ns" [get_full_name $pin] \
                [late_arrival $pin] [llength $captures] [lindex $captures 0] $margin]
            if {$margin < 0} {
                lappend faults "[get_full_name $pin] is [format %.3f [expr {-$margin}]] ns later than a capture register"
            }
        }
    }
    foreach fault $faults {
        puts $handle "fault: $fault"
    }
    close $handle
    if {[llength $faults] > 0} {
        foreach fault $faults {
            puts "check: $fault"
        }
        error "check: [llength $faults] clock tree faults"
    }
    puts "check: clock trees within their limits"
}

proc output_iterm_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# scan_en reaches every scan flop through buffers and inverters of at most the fanout limit
proc check_scan_enable_tree {limit} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm scan_en] getNet]]
    set widest 0
    set nets 0
    set flops 0
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set output [output_iterm_of $inst]
                if {$output ne "" && [regexp {^!?\(?[A-Z][0-9]*\)?$} [cell_function $master [[$output getMTerm] getName]]]} {
                    lappend pending [$output getNet]
                } else {
                    incr flops
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {$widest > $limit} {
        error "check: a scan_en net has $widest loads, over $limit"
    }
    puts "check: scan_en tree of $nets nets to $flops loads, at most $widest loads a net"
}

# setup at the slow corner and hold at both, with the count of failing endpoints
proc report_corner_timing {file title} {
    set handle [open $file a]
    puts $handle "$title"
    foreach {corner delay} {slow max slow min fast min} {
        set worst 0.0
        set failing 0
        set total 0.0
        foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
            set slack [$path_end slack]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr failing
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set slack 1e30
        foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
            set slack [expr {min($slack, [$path_end slack] * 1e9)}]
        }
        puts $handle [format "  %-5s %-5s worst %8.3f ns  failing %6d  total %10.3f ns" $check $corner $slack $failing [expr {$total * 1e9}]]
    }
    close $handle
}

# a synchronizer's first stage drives its second stage alone, on D and on the scan input
proc check_sync_first_stages {pattern} {
    set stages [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> owner stage bit]} {
            dict set stages "$owner$bit" $stage $inst
        }
    }
    set faults 0
    dict for {owner by_stage} $stages {
        set first [dict get $by_stage 0]
        set second [dict get $by_stage 1]
        set net [[$first findITerm Q] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $first} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set expected [list "[$second getName]/D" "[$second getName]/SCD"]
        if {[lsort $loads] ne [lsort $expected] || [llength [$net getBTerms]] > 0} {
            puts "sync: [$first getName] drives [join $loads {, }]"
            incr faults
        }
    }
    puts "sync: [dict size $stages] first stages, $faults with other loads"
    if {$faults > 0} {
        error "$faults synchronizer first stages drive more than their second stage"
    }
}

# the router's violation report: one entry a violation, its type and the nets in it
proc router_violations {report} {
    set violations {}
    if {![file exists $report]} {
        return $violations
    }
    set handle [open $report]
    set type ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            continue
        }
        if {$type ne "" && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets {}
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                }
            }
            lappend violations [list [string trim $type] $nets]
            set type ""
        }
    }
    close $handle
    return $violations
}

proc check_routed {report} {
    set violations [router_violations $report]
    if {[llength $violations] > 0} {
        foreach violation [lrange $violations 0 19] {
            lassign $violation type nets
            puts "check: $type between [join $nets {, }]"
        }
        set shorts [llength [lsearch -all -index 0 $violations Short]]
        error "check: [llength $violations] router violations, $shorts of them shorts, in $report"
    }
    puts "check: no router violation"
}

proc check_no_antennas {report} {
    set count [check_antennas -report_file $report]
    if {$count > 0} {
        error "check: $count antenna violations, in $report"
    }
    puts "check: no antenna violation"
}

# a buffer's or an inverter's output pin, else ""
proc repeater_output {inst} {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr inputs
        }
    }
    set output [output_iterm_of $inst]
    if {$inputs != 1 || $output eq "" || ![regexp {^!?\(?[A-Z][0-9]*\)?$} [cell_function $master [[$output getMTerm] getName]]]} {
        return ""
    }
    return $output
}

# what a scan source's net feeds, through any buffers and inverters that repair put on it: scan data pins,
# lockup inputs and scan_out ports, as {pin ITERM} and {port BTERM}
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set latch [expr {[$master findMTerm CLK] eq "NULL" && ([$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL")}]
            if {$pin eq "SCD" || ($pin eq "D" && $latch)} {
                lappend found [list pin $iterm]
                continue
            }
            set output [repeater_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $found
}

# a chain from scan_in to scan_out: its scan flops and lockup latches in order, each as {INST PIN}, and the
# fault that ended the trace early, or "" when it reached its own scan_out
proc trace_scan_chain {chain} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        return [list {} "chain $chain has no scan_in port"]
    }
    set net [$scan_in getNet]
    set elements {}
    set seen [dict create]
    while {1} {
        set loads [scan_loads $net]
        set flops [llength [lsearch -all -index 1 $elements SCD]]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "port" ? [[lindex $load 1] getName] : "[[[lindex $load 1] getInst] getName]/[[[lindex $load 1] getMTerm] getName]"}
            }]
            if {[llength $loads] == 0} {
                return [list $elements "chain $chain does not reach scan_out\[$chain\] (broken after $flops flops)"]
            }
            return [list $elements "chain $chain branches after $flops flops to [join $names {, }]"]
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                return [list $elements "chain $chain reaches [$load getName] after $flops flops"]
            }
            return [list $elements ""]
        }
        set inst [$load getInst]
        if {[dict exists $seen [$inst getName]]} {
            return [list $elements "chain $chain returns to [$inst getName]"]
        }
        dict set seen [$inst getName] 1
        lappend elements [list $inst [[$load getMTerm] getName]]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set flops [llength [lsearch -all -index 1 $elements SCD]]
            return [list $elements "chain $chain does not reach scan_out\[$chain\] (broken after $flops flops)"]
        }
    }
}
