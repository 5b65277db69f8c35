source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn

check_constrained_endpoints
check_macros $sram_halo
check_supplies

# synthesis's buffers go, as the placer's own repair would take them out; repair after placement buffers again
# where a limit asks for it
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock]} {
        continue
    }
    set inputs {}
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    if {[llength $inputs] == 1 && $output ne "" && [cell_function $master $output] eq [lindex $inputs 0]} {
        lappend buffers [$inst getName]
    }
}
# remove_buffers with no names would strip every buffer
if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
puts "place: [llength $buffers] buffers of synthesis removed"

# street nets at the top: a repeater at the west end's east edge and one in each channel, each cell in a row
# of its own below the street's middle; the east column hangs off the last repeater. On Metal5 alone a net
# that both passes a partition's centre pins and joins one of them must cross the others' access, so no net
# does both. Each partition's pin drivers stand in the channel of its clock leaf (channels 0 and 1, 2 and 3),
# because the leaf ends on the westmost centre pin: from the east it crosses street nets that come from the
# west whichever side of the pins each takes
set partitions [partition_instances]
if {[llength $partitions] > 0 && [info exists street_nets]} {
    set block [ord::get_db_block]
    set repeater [[ord::get_db] findMaster $street_repeater]
    set repeater_width [microns [$repeater getWidth]]
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set street_row [expr {int(floor($die_height / 2.0 / $row_height + 1e-6))}]
    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [expr {round([microns [[$row getBBox] yMin]] / $row_height)}] [$row getOrient]
    }
    set sites [list [expr {[microns [[[lindex $partitions 0] getBBox] xMin]] - $sram_halo - $repeater_width}]]
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        lappend sites [expr {([microns [[$left getBBox] xMax]] + [microns [[$right getBBox] xMin]] - $repeater_width) / 2.0}]
    }

    proc street_cell {name input x row} {
        set inst [odb::dbInst_create [ord::get_db_block] $::repeater $name]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        $inst setOrient [dict get $::row_orient $row]
        $inst setLocation [dbu [expr {floor($x / 0.48) * 0.48}]] [dbu [expr {$row * $::row_height}]]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        lappend ::street_segments $net
        return $net
    }

    set street_segments {}
    set row [expr {$street_row - 1}]
    set name_index 0
    foreach name $street_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set east_loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getGroup] ne "NULL"} {
                lappend east_loads $iterm
            }
        }
        set previous $net
        set inputs {}
        set index 0
        foreach x $sites {
            lappend inputs $previous
            set previous [street_cell "street_${name}_$index" $previous $x $row]
            incr index
        }
        set index 0
        foreach partition $partitions {
            set site [expr {min(2 * ($index / 2) + 1, [llength $sites] - 1)}]
            # the west neighbour's driver takes the row under the repeater, the east one's a row below them all
            set driver_row [expr {$index % 2 ? $street_row - 2 * [llength $street_nets] - 1 - $name_index : $row - 1}]
            set pin [$partition findITerm $name]
            set branch [street_cell "street_${name}_pin_$index" [lindex $inputs $site] [lindex $sites $site] $driver_row]
            if {[$pin getNet] eq $net} {
                $pin disconnect
                $pin connect $branch
            }
            incr index
        }
        # the east column's loads get a driver of their own there, whose net repair may still buffer
        if {[llength $east_loads] > 0} {
            set column_x [expr {($die_width + [microns [[[lindex $partitions end] getBBox] xMax]] - $repeater_width) / 2.0}]
            set column [street_cell "street_${name}_east" $previous $column_x $row]
            set street_segments [lrange $street_segments 0 end-1]
            foreach iterm $east_loads {
                $iterm disconnect
                $iterm connect $column
            }
        }
        puts "street: $name through $index repeaters, [llength $east_loads] loads in the east column"
        incr row -2
        incr name_index
    }
    foreach net $street_segments {
        $net setDoNotTouch 1
    }
}

# each phy's receive domain is guided into the south half of its slice, east of its memory: left free, the placer
# took a phy's elastic buffer across the street in some runs, and the recovered-clock tree that then spanned both
# halves took buffer stages that narrowed the gated pulse (the gated pulse check's stages). A strip along the
# memory's pin edge stays open to the registers of its read port, which the guide had crowded out. The guide
# holds for global placement alone
set receive_guides {}
if {[llength $partitions] == 0 && [info exists receive_guide_strip]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set slice [expr {([microns [$core xMax]] - [microns [$core xMin]]) / $phys_per_level}]
    lassign [street_box] - street_bottom
    for {set phy 0} {$phy < $phys_per_level} {incr phy} {
        set left [expr {[microns [$core xMin]] + $phy * $slice}]
        set right [expr {$left + $slice}]
        set memory_edge ""
        foreach inst [sram_instances] {
            set box [$inst getBBox]
            if {[microns [$box xMin]] >= $left && [microns [$box xMin]] < $right} {
                set memory_edge [microns [$box xMax]]
            }
        }
        if {$memory_edge eq ""} {
            error "place: no memory in slice $phy"
        }
        set region [odb::dbRegion_create $block receive_$phy]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [dbu [expr {$memory_edge + $receive_guide_strip}]] [$core yMin] [dbu $right] \
            [dbu [expr {$street_bottom - $receive_guide_halo}]]
        set group [odb::dbGroup_create $region receive_$phy]
        set members 0
        foreach cell [all_registers -cells -clock [get_clocks rx_clk_$phy]] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
                $group addInst $inst
                incr members
            }
        }
        puts [format "place: %d registers of rx_clk_%d guided into %.2f to %.2f um, south of the street" $members $phy \
            [expr {$memory_edge + $receive_guide_strip}] $right]
        lappend receive_guides $group $region
    }
}

# placement is timed, but its trial buffering is not kept: it buffered constant nets and paths with over a
# nanosecond to spare. Repair after placement buffers for the limits, and repair after the tree for timing
set_routing_layers -signal $routing_layers
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
foreach {group region} $receive_guides {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

save_stage 4_global_place
