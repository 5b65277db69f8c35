source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog [flow_env NETLIST [file join $::build_dir synth $::level.v]]
link_design [flow_env TOP $::level]
read_constraints
check_constrained_endpoints

# outline and rows
set core_top [expr {$die_height - $core_margin_y}]
set core_right [expr {$die_width - $core_margin_x}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set slice_width [expr {$core_width / $phys_per_level}]

proc matches_east_column {name} {
    foreach pattern $::east_column_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set partitions [partition_instances]
if {[llength $partitions] == 0} {
    # memories: one a slice, west side of the slice, centred on the street; the slice is the phy
    # whose rx clock writes the memory, else the order of names
    set slice 0
    foreach inst [sram_instances] {
        set phy $slice
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "A_CLK"} {
                if {[regexp {_([0-9]+)( |$)} [clock_domain $iterm] -> rx_phy]} {
                    set phy [expr {$rx_phy % $phys_per_level}]
                }
            }
        }
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$sram_orientation in {R90 R270 MXR90 MYR90}} {
            set placed_height $width
        } else {
            set placed_height $height
        }
        set x [expr {$core_left + $phy * $slice_width + $sram_west_gap}]
        set y [expr {$die_height / 2.0 - $placed_height / 2.0}]
        set x [expr {round($x / 0.48) * 0.48}]
        set y [expr {round($y / 0.42) * 0.42}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
        $inst setPlacementStatus FIRM
        incr slice
    }
} else {
    # partitions in phy order from the west end on, abutting both long edges; the order comes from
    # the top port that each one's phy_rx_clk_0 pin is wired to
    set ordered {}
    foreach inst $partitions {
        set net [[$inst findITerm phy_rx_clk_0] getNet]
        set position [llength $ordered]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[regexp {_([0-9]+)$} [$bterm getName] -> phy]} {
                    set position [expr {$phy * $partition_count / $phys_per_level}]
                }
            }
        }
        lappend ordered [list $position [$inst getName]]
    }
    set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
    set west_end [expr {round($west_end_width / 0.48) * 0.48}]
    set channel [expr {floor($channel_width / 0.48) * 0.48}]
    foreach entry [lsort -integer -index 0 $ordered] {
        lassign $entry position name
        set x [expr {$west_end + $position * ($partition_width + $channel)}]
        # set by the database, since the partition is as tall as the die and so overhangs the rows
        set inst [$block findInst $name]
        $inst setOrient $partition_orientation
        $inst setLocation [expr {round($x * $dbu)}] 0
        $inst setPlacementStatus FIRM
    }
    set east_column [expr {$die_width - $west_end - $partition_count * $partition_width - ($partition_count - 1) * $channel}]
    puts [format "top: west end %.2f um, channels %.2f um, east column %.2f um" $west_end $channel $east_column]
    if {$east_column > $east_column_limit || $east_column < 0} {
        error "east column of $east_column um is outside 0 to $east_column_limit um"
    }

    # the top's logic stays in the west end; left free, the placer spilt it into the channels and the
    # east column once the west end was full, and its wires then ran over whole partitions
    set east_column_left [expr {$die_width - $east_column}]
    for {set index 1} {$index < $partition_count} {incr index} {
        set left [expr {$west_end + $index * $partition_width + ($index - 1) * $channel}]
        set blockage [odb::dbBlockage_create $block [dbu $left] 0 [dbu [expr {$left + $channel}]] [dbu $die_height]]
        $blockage setSoft
    }
    set region [odb::dbRegion_create $block east_column]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $east_column_left] 0 [dbu $die_width] [dbu $die_height]
    set group [odb::dbGroup_create $region east_column]
    set members 0
    foreach inst [$block getInsts] {
        if {[matches_east_column [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    # a cell that synthesis renamed joins the fence when all that it drives lies there (the ring closure's
    # reset bypass), so that it does not pull the street nets across the die
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set loads 0
        set fenced 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set fenced 0
            }
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    incr loads
                    if {[[$load getInst] getGroup] ne $group} {
                        set fenced 0
                    }
                }
            }
        }
        if {$loads > 0 && $fenced} {
            $group addInst $inst
            incr members
        }
    }
    puts "top: $members cells fenced in the east column"

    # the error counter memory along the west end's south edge, pins up to its logic; at mid-height it split
    # the west end's logic in two, joined only through the narrow gaps beside it
    foreach inst [sram_instances] {
        set x [expr {round(($core_left + $sram_west_gap) / 0.48) * 0.48}]
        set y [expr {round($sram_south_gap / 0.42) * 0.42}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $sram_orientation -exact
        $inst setPlacementStatus FIRM
    }
}

# no rows, so no cells or rails, under the memories, the partitions and their halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 10

set present_street_pins {}
if {[llength $street_pins] > 0} {
    # street: no cells; Metal5 belongs to the top except where the partition's own pins sit
    lassign [street_box] street_left street_bottom street_right street_top
    # removing the street's rows also keeps rails, and so their power vias, out of it
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > round($street_bottom * $dbu) && [$box yMin] < round($street_top * $dbu)} {
            odb::dbRow_destroy $row
        }
    }
    set street_middle [expr {($street_left + $street_right) / 2.0}]
    set pin_gap [expr {8.0 + 4.0 * [llength $street_pins]}]
    # the placer does not read row gaps, so a hard blockage keeps it out of the street
    set blockage [odb::dbBlockage_create $block [expr {round($street_left * $dbu)}] [expr {round($street_bottom * $dbu)}] \
        [expr {round($street_right * $dbu)}] [expr {round($street_top * $dbu)}]]

    # the blockage stops short of the street's edges, so that the rails on them still reach TopMetal1
    set metal5 [[ord::get_db_tech] findLayer Metal5]
    foreach span [list [list $street_left [expr {$street_middle - $pin_gap}]] \
                       [list [expr {$street_middle + $pin_gap}] $street_right]] {
        lassign $span left right
        odb::dbObstruction_create $block $metal5 \
            [expr {round($left * $dbu)}] [expr {round(($street_bottom + $street_edge_clearance) * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round(($street_top - $street_edge_clearance) * $dbu)}]
    }

    # in the pin gap the partition's wires keep off Metal5 above and below the pins' own track, so that the top
    # can pass one pin to reach the next from either side; a partition wire that rose there closed the street to
    # the top's core clock from the east
    set pin_track [expr {($street_bottom + $street_top) / 2.0}]
    foreach band [list [list [expr {$street_bottom + $street_edge_clearance}] [expr {$pin_track - 0.84}]] \
                       [list [expr {$pin_track + 0.84}] [expr {$street_top - $street_edge_clearance}]]] {
        lassign $band bottom top
        odb::dbObstruction_create $block $metal5 \
            [expr {round(($street_middle - $pin_gap) * $dbu)}] [expr {round($bottom * $dbu)}] \
            [expr {round(($street_middle + $pin_gap) * $dbu)}] [expr {round($top * $dbu)}]
    }

    # street pins at the centre, side by side on Metal5
    set pin_index 0
    foreach name $street_pins {
        if {[$block findBTerm $name] eq "NULL"} {
            continue
        }
        set offset [expr {(2 * $pin_index - ([llength $street_pins] - 1)) * 3.0}]
        set x [expr {round(($street_middle + $offset) / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal5 -location [list $x [expr {($street_bottom + $street_top) / 2.0}]] -pin_size {0.48 0.84}
        lappend present_street_pins $name
        incr pin_index
    }
}

# top ports wired to one partition pin and nothing else sit exactly over that pin
set over_partition {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ni $partitions} {
            continue
        }
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set size [list [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] -location $centre -pin_size $size
        lappend over_partition [$bterm getName]
        break
    }
}

# the core clock enters at the street's height, beside its mux at the root of the trunk
if {[info exists clock_root_port] && [llength $partitions] > 0} {
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set y [expr {(floor($die_height / 2.0 / $row_height + 1e-6) + $clock_root_row + 0.5) * $row_height}]
    place_pin -pin_name $clock_root_port -layer [lindex $pin_layers_horizontal 0] -location [list 0.0 [expr {round($y / 0.42) * 0.42}]] \
        -pin_size {0.84 0.48} -force_to_die_boundary
    lappend over_partition $clock_root_port
}

# bus widths by query, for the phy that owns each bit
set bus_width [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
        if {![dict exists $bus_width $base] || [dict get $bus_width $base] <= $bit} {
            dict set bus_width $base [expr {$bit + 1}]
        }
    }
}

proc pin_phy {name bus_width} {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        set bits_per_phy [expr {[dict get $bus_width $base] / $::phys_per_level}]
        if {$bits_per_phy == 0} {
            return ""
        }
        return [expr {$bit / $bits_per_phy}]
    }
    if {[regexp {_([0-9]+)$} $name -> phy]} {
        return $phy
    }
    return ""
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# the other pins by side; each phy's pins are spread evenly over its slice's quarter of the edge
set edge_of {south bottom north top west left east right}
set per_phy [dict create]
set by_side [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $present_street_pins || $name in $over_partition} {
        continue
    }
    foreach {side patterns} $pin_sides {
        if {![matches_any $name $patterns]} {
            continue
        }
        set phy [pin_phy $name $bus_width]
        if {$side in {south north} && $phy ne "" && [matches_any $name $per_phy_patterns]} {
            dict lappend per_phy [list $side $phy] $name
        } else {
            dict lappend by_side $side $name
        }
        break
    }
}

# one pin a slot, in name order, alternating between the vertical layers
foreach key [lsort [dict keys $per_phy]] {
    lassign $key side phy
    set names [lsort -dictionary [dict get $per_phy $key]]
    set begin [expr {$core_left + $phy * $slice_width + $pin_edge_clearance}]
    set end [expr {$core_left + ($phy + 1) * $slice_width - $pin_edge_clearance}]
    set slot [expr {($end - $begin) / [llength $names]}]
    set y [expr {$side eq "south" ? 0.0 : $die_height}]
    set index 0
    foreach name $names {
        set x [expr {round(($begin + ($index + 0.5) * $slot) / 0.48) * 0.48}]
        set layer [lindex $pin_layers_vertical [expr {$index % [llength $pin_layers_vertical]}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
dict for {side names} $by_side {
    if {[llength $partitions] > 0 && $side eq "north"} {
        set_io_pin_constraint -pin_names $names -region top:$core_left-$west_end
    } else {
        set_io_pin_constraint -pin_names $names -region [dict get $edge_of $side]:*
    }
}
# at the top the rows reach the die edge, so the supply stacks on the edge rails stand under the TopMetal1
# straps there; north pins keep clear of them, as the grid will set them from the memory's west edge
set exclusions {}
if {[llength $partitions] > 0} {
    set sram_left [microns [[[lindex [sram_instances] 0] getBBox] xMin]]
    set step [expr {$topmetal1_strap_pitch / 2.0}]
    set strap [expr {$core_left + fmod($sram_left - $core_left + $topmetal1_sram_offset, $step)}]
    set clearance [expr {$topmetal1_strap_width / 2.0 + 2.0}]
    for {} {$strap < $west_end} {set strap [expr {$strap + $step}]} {
        lappend exclusions -exclude [format "top:%.2f-%.2f" [expr {max(0.0, $strap - $clearance)}] [expr {$strap + $clearance}]]
    }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 0.96 {*}$exclusions

check_macros $sram_halo

save_stage 1_floorplan
