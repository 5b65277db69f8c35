source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn

check_constrained_endpoints
check_macros $sram_halo
check_supplies

# street nets at the top: a repeater at the west end's east edge and one in each channel, each net in a row of
# its own below the street's middle; each partition's street pin and the east column hang off the segment
# that reaches them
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

    set row [expr {$street_row - 1}]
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
        set segments {}
        set index 0
        foreach x $sites partition $partitions {
            set inst [odb::dbInst_create $block $repeater "street_${name}_$index"]
            set segment [odb::dbNet_create $block "street_${name}_$index"]
            [$inst findITerm A] connect $previous
            [$inst findITerm X] connect $segment
            $inst setOrient [dict get $row_orient $row]
            $inst setLocation [dbu [expr {floor($x / 0.48) * 0.48}]] [dbu [expr {$row * $row_height}]]
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            set pin [$partition findITerm $name]
            if {[$pin getNet] eq $net} {
                $pin disconnect
                $pin connect $segment
            }
            lappend segments $segment
            set previous $segment
            incr index
        }
        foreach iterm $east_loads {
            $iterm disconnect
            $iterm connect $previous
        }
        foreach segment $segments {
            $segment setDoNotTouch 1
        }
        puts "street: $name through $index repeaters, [llength $east_loads] loads in the east column"
        incr row -1
    }
}

set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 4_global_place
