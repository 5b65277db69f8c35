source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

read_libraries
set def_file [flow_env CHECK_DEF [file join $::build_dir 5_scan_stitch.def]]
read_def $def_file
puts "check: $def_file"

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set slice_width [expr {$core_width / $phys_per_level}]
set partitions [partition_instances]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc overlaps {box left bottom right top} {
    return [expr {[$box xMax] > [dbu $left] && [$box xMin] < [dbu $right] && [$box yMax] > [dbu $bottom] && [$box yMin] < [dbu $top]}]
}

# utilization: cells as swapped for scan and memories over the core, the west end alone at the top
# the stitched placement already holds the placer's repair, so the cells are read from the swap's DEF
set utilization_def [flow_env UTILIZATION_DEF [file join $::build_dir 2_scan_swap.def]]
set cell_area 0.0
set macro_area 0.0
set components [open $utilization_def]
set in_components 0
while {[gets $components line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL" || ([info exists ::partition_master] && $master_name eq $::partition_master)} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
close $components
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
if {[llength $partitions] > 0} {
    set area_width [expr {$west_end_width - $core_left}]
} else {
    set area_width $core_width
}
set utilization [expr {($cell_area + $macro_area) / ($area_width * $core_height)}]
puts [format "utilization: %.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2, from %s)" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {$area_width * $core_height}] [file tail $utilization_def]]
lassign $utilization_window low high
if {[$block getName] ne $::level} {
    puts "utilization: not judged, the design is [$block getName], not $::level"
} elseif {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
}

# memories: orientation, pin edge, slice, and nothing of theirs on the street's layer
if {[llength $street_pins] > 0} {
    lassign [street_box] street_left street_bottom street_right street_top
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
set srams [sram_instances]
if {[llength $srams] == 0} {
    fail "no memory of $macro_masters is placed"
}
set used_slices {}
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $sram_orientation} {
        fail "$name is [$inst getOrient], not $sram_orientation"
    }
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
            incr pins
        }
    }
    set distance [dict create \
        west [expr {$pin_x / $pins - [$box xMin]}] east [expr {[$box xMax] - $pin_x / $pins}] \
        south [expr {$pin_y / $pins - [$box yMin]}] north [expr {[$box yMax] - $pin_y / $pins}]]
    set pin_edge [lindex [lsort -stride 2 -index 1 -real $distance] 0]
    if {$pin_edge ne $sram_pin_edge} {
        fail "$name has its pins on its $pin_edge edge, not $sram_pin_edge"
    }
    if {[llength $partitions] == 0} {
        set slice [expr {int(([microns [$box xMin]] - $core_left) / $slice_width)}]
        if {[microns [$box xMax]] > $core_left + ($slice + 1) * $slice_width} {
            fail "$name crosses the east edge of slice $slice"
        }
        if {$slice in $used_slices} {
            fail "$name shares slice $slice with another memory"
        }
        lappend used_slices $slice
        if {[regexp {_([0-9]+)( |$)} [clock_domain [$inst findITerm A_CLK]] -> phy] && $phy % $phys_per_level != $slice} {
            fail "$name is written by phy $phy but placed in slice $slice"
        }
    } elseif {[microns [$box xMax]] > $west_end_width} {
        fail "$name is outside the west end"
    }
    if {[info exists street_bottom]} {
        set transform [odb::dbTransform]
        $transform setOrient [$inst getOrient]
        $transform setOffset [$inst getLocation]
        foreach shape [[$inst getMaster] getObstructions] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] < [$metal5 getRoutingLevel]} {
                continue
            }
            set placed [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            $transform apply $placed
            if {[overlaps $placed $street_left $street_bottom $street_right $street_top]} {
                fail "$name has [$layer getName] in the street"
            }
        }
    }
}
puts "memories: [llength $srams] checked"

# partitions at the top: one orientation, both long edges, channels and east column
if {[llength $partitions] > 0} {
    set lefts {}
    foreach inst $partitions {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $partition_orientation} {
            fail "[$inst getName] is [$inst getOrient], not $partition_orientation"
        }
        if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
            fail "[$inst getName] does not abut both long edges"
        }
        lappend lefts [list [$box xMin] [$box xMax]]
    }
    set lefts [lsort -integer -index 0 $lefts]
    for {set i 1} {$i < [llength $lefts]} {incr i} {
        set channel [microns [expr {[lindex $lefts $i 0] - [lindex $lefts [expr {$i - 1}] 1]}]]
        if {$channel > $channel_width || $channel < 0} {
            fail "channel $i is $channel um"
        }
    }
    set east_column_left [microns [lindex $lefts end 1]]
    set east_column [microns [expr {[$die xMax] - [lindex $lefts end 1]}]]
    if {$east_column > $east_column_limit} {
        fail "east column is $east_column um"
    }
    puts "partitions: [llength $partitions], east column $east_column um"
}

# street: no rows, no cells, no supply on Metal5 and no supply via
if {[info exists street_bottom]} {
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $street_left $street_bottom $street_right $street_top]} {
            fail "row [$row getName] lies in the street"
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [$inst getBBox] $street_left $street_bottom $street_right $street_top]} {
            fail "[$inst getName] is placed in the street"
        }
    }
    set inner_bottom [expr {$street_bottom + $street_edge_clearance}]
    set inner_top [expr {$street_top - $street_edge_clearance}]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![overlaps $shape $street_left $inner_bottom $street_right $inner_top]} {
                    continue
                }
                if {[$shape isVia]} {
                    fail "[$net getName] via at [microns [$shape xMin]] [microns [$shape yMin]] in the street"
                } elseif {[[$shape getTechLayer] getName] eq "Metal5"} {
                    fail "[$net getName] Metal5 shape at [microns [$shape xMin]] [microns [$shape yMin]] in the street"
                }
            }
        }
    }
    puts [format "street: %.2f to %.2f um" $street_bottom $street_top]
}

# pins: sides, phy quarters, street pins, and ports over partition pins
set bus_width [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
        if {![dict exists $bus_width $base] || [dict get $bus_width $base] <= $bit} {
            dict set bus_width $base [expr {$bit + 1}]
        }
    }
}
set checked_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[llength [$bterm getBPins]] == 0 || [$box xMax] <= [$box xMin]} {
        fail "$name is not placed"
        continue
    }
    incr checked_pins
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$name in $street_pins} {
        if {![overlaps $box $street_left $street_bottom $street_right $street_top]} {
            fail "$name is outside the street"
        }
        continue
    }
    set over_partition 0
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] in $partitions} {
                set pin_box [$iterm getBBox]
                if {[$box xMin] < [$pin_box xMin] || [$box xMax] > [$pin_box xMax] || [$box yMin] < [$pin_box yMin] || [$box yMax] > [$pin_box yMax]} {
                    fail "$name is not over its pin on [[$iterm getInst] getName]"
                }
                set over_partition 1
            }
        }
    }
    if {$over_partition} {
        continue
    }
    set side ""
    foreach {pin_side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$side eq "" && [string match $pattern $name]} {
                set side $pin_side
            }
        }
    }
    if {$side eq ""} {
        fail "$name has no side in the settings"
        continue
    }
    set on_edge [dict create \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $on_edge $side]} {
        fail "$name is not on the $side edge"
        continue
    }
    set per_phy 0
    foreach pattern $per_phy_patterns {
        if {[string match $pattern $name]} {
            set per_phy 1
        }
    }
    if {!$per_phy || $side ni {south north}} {
        continue
    }
    set phy ""
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        set phy [expr {$bit / ([dict get $bus_width $base] / $phys_per_level)}]
    } elseif {[regexp {_([0-9]+)$} $name -> number]} {
        set phy $number
    }
    if {$phy ne "" && ($x < $core_left + $phy * $slice_width || $x > $core_left + ($phy + 1) * $slice_width)} {
        fail [format "%s at x = %.2f is outside the quarter of phy %d" $name $x $phy]
    }
}
puts "pins: $checked_pins checked"

# routing layers of the level
lassign [split $routing_layers -] bottom_layer top_layer
set expected_top [expr {[llength $partitions] > 0 ? "TopMetal1" : "Metal5"}]
if {$top_layer ne $expected_top} {
    fail "routing ends on $top_layer, not $expected_top"
}
set tech [ord::get_db_tech]
if {[$tech findLayer $bottom_layer] eq "NULL" || [[$tech findLayer $bottom_layer] getRoutingLevel] < [[$tech findLayer Metal1] getRoutingLevel]} {
    fail "routing starts on $bottom_layer"
}
puts "routing layers: $routing_layers"

# scan chains, traced from each scan_in port through the scan data pins and lockups to scan_out, past any
# buffers and inverters of repair
proc is_flop {master} {
    return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}]
}
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
        if {[$master findMTerm SCD] eq "NULL"} {
            incr plain
        } else {
            incr scan_flops
        }
    }
}
if {$plain > 0} {
    fail "$plain flops have no scan input"
}
# scan hops: the Manhattan distance between consecutive chain elements, ports included. A hop stays within
# its region's half perimeter (a partition's core, the top's west end); at the top only the chain that holds
# the east column crosses the strip, once out and once back, and never from a lockup, whose output is a
# half-cycle path in func. Any other hop along the strip is above the limit
proc centre_of {object} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc far_side {point} {
    return [expr {[info exists ::east_column_left] && [lindex $point 0] > $::east_column_left}]
}
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
if {[llength $partitions] > 0} {
    set hop_limit [expr {$west_end_width - $core_left + $core_height}]
} else {
    set hop_limit [expr {$core_width + $core_height}]
}
set longest_hop {0.0 "" "" ""}
set longest_local_hop {0.0 "" "" ""}
set far_elements 0
set far_chains 0
set hop_from [list "" ""]

proc scan_hop {chain point name lockup} {
    lassign $::hop_from from_point from_name from_lockup
    set ::hop_from [list $point $name $lockup]
    if {$from_point eq ""} {
        return
    }
    set distance [expr {abs([lindex $point 0] - [lindex $from_point 0]) + abs([lindex $point 1] - [lindex $from_point 1])}]
    set hop [list $distance $chain $from_name $name]
    if {$distance > [lindex $::longest_hop 0]} {
        set ::longest_hop $hop
    }
    if {[far_side $point] == [far_side $from_point]} {
        if {$distance > [lindex $::longest_local_hop 0]} {
            set ::longest_local_hop $hop
        }
        return
    }
    incr ::chain_crossings
    if {$from_lockup} {
        fail [format "chain %d crosses the strip from the lockup %s to %s (%.1f um)" $chain $from_name $name $distance]
    }
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [trace_scan_chain $chain] elements fault
    if {[llength $elements] == 0 && $fault ne ""} {
        fail $fault
        continue
    }
    set hop_from [list "" "" 0]
    set chain_crossings 0
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    scan_hop $chain [centre_of $scan_in] [$scan_in getName] 0
    set length 0
    set lockups 0
    set previous_domain ""
    set latched 0
    set last ""
    foreach element $elements {
        lassign $element inst pin
        set point [centre_of $inst]
        scan_hop $chain $point [$inst getName] [expr {$pin eq "D"}]
        incr far_elements [far_side $point]
        if {$pin eq "D"} {
            incr lockups
            set latched 1
        } else {
            set domain [clock_domain [$inst findITerm CLK]]
            if {$previous_domain ne "" && $domain ne $previous_domain && !$latched} {
                fail "chain $chain passes from $previous_domain to $domain at [$inst getName] without a lockup"
            }
            set previous_domain $domain
            set latched 0
            incr length
        }
        set last $inst
    }
    if {$fault ne ""} {
        fail $fault
        continue
    }
    scan_hop $chain [centre_of [$block findBTerm "scan_out\[$chain\]"]] "scan_out\[$chain\]" 0
    if {$last ne "" && [regexp $sync_first_stage_pattern [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$chain_crossings > 0} {
        incr far_chains
        if {$chain_crossings != 2} {
            fail "chain $chain crosses the strip $chain_crossings times"
        }
    }
    puts [format "chain %d: %d flops, %d lockups" $chain $length $lockups]
    lappend lengths $length
    incr on_chains $length
}
if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > 0 && ($longest - $shortest) > 0.05 * $longest} {
        fail "chain lengths $shortest to $longest differ by more than 5%"
    }
}
if {$far_chains > 0 && $far_chains > ceil($far_elements / ceil(double($scan_flops) / $scan_chains))} {
    fail "the east column's $far_elements scan elements lie on $far_chains chains"
}
lassign $longest_hop distance chain from to
puts [format "scan hops: longest %.1f um on chain %s, %s to %s" $distance $chain $from $to]
lassign $longest_local_hop distance chain from to
puts [format "scan hops: longest within a region %.1f um on chain %s, %s to %s; limit %.1f um" $distance $chain $from $to $hop_limit]
puts "scan hops: east column $far_elements elements on $far_chains chains"
if {$distance > $hop_limit} {
    fail [format "scan hop of %.1f um from %s to %s is above %.1f um" $distance $from $to $hop_limit]
}
if {$on_chains != $scan_flops} {
    fail "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
