source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan_swap

# supplies; the memory's array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps are set from the first memory's west edge, so that no strap is clipped by a memory edge
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set first_sram [lindex [sram_instances] 0]
set sram_left [expr {[[$first_sram getBBox] xMin] / double($dbu)}]
set sram_offset $topmetal1_sram_offset

# turned memories repeat at the slice pitch, which is no multiple of the strap pitch: the offset is the one that
# keeps the ends of the memories' supply pins and the row ends on their pin side farthest from a strap edge, since a
# strap that straddles a pin end gets no via onto that pin (PDN-0110); straps are placed by their centres
if {[lsearch -exact {R90 R270 MXR90 MYR90} $sram_orientation] >= 0} {
    set core_right [expr {[[[ord::get_db_block] getCoreArea] xMax] / double($dbu)}]
    set edges {}
    foreach sram [sram_instances] {
        set transform [$sram getTransform]
        foreach mterm [[$sram getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[[$shape getTechLayer] getName] ne "Metal4"} {
                        continue
                    }
                    set rect [odb::Rect]
                    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    $transform apply $rect
                    lappend edges [expr {[$rect xMin] / double($dbu)}] [expr {[$rect xMax] / double($dbu)}]
                }
            }
        }
        set box [$sram getBBox]
        lappend edges [expr {$sram_pin_edge eq "east" ? [$box xMax] / double($dbu) + $sram_halo : [$box xMin] / double($dbu) - $sram_halo}]
    }
    set half_pitch [expr {$topmetal1_strap_pitch / 2.0}]
    set half_width [expr {$topmetal1_strap_width / 2.0}]
    set best_clearance -1.0
    for {set step 0} {$step < round($half_pitch * 100)} {incr step} {
        set offset [expr {fmod($sram_left - $core_left + $step / 100.0, $half_pitch)}]
        set clearance 1e9
        for {set centre [expr {$core_left + $offset}]} {$centre < $core_right} {set centre [expr {$centre + $half_pitch}]} {
            foreach x $edges {
                set distance [expr {max(abs($x - $centre) - $half_width, 0.0)}]
                set clearance [expr {min($clearance, $distance)}]
            }
        }
        if {$clearance > $best_clearance + 1e-6} {
            set best_clearance $clearance
            set sram_offset [expr {$step / 100.0}]
        }
    }
    puts [format "grid: TopMetal1 straps %.2f um from the first memory's west edge, %.2f um clear of memory pin ends and row ends" \
        $sram_offset $best_clearance]
}
set topmetal1_strap_offset [expr {fmod($sram_left - $core_left + $sram_offset, $topmetal1_strap_pitch / 2.0)}]

set partitions [partition_instances]
if {[llength $partitions] == 0} {
    # core grid, with its pins on TopMetal1
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset

    # no Metal5 straps over the rows, because a strap joined to the rail under it makes a via wall on Metal2 to
    # Metal4 along its whole length, which no north-south wire can cross
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}

    # narrow Metal5 straps along the middle of a row, joined to TopMetal1 alone, which leave every rail's stack
    # and the tracks of Metal2 to Metal4 free
    if {[info exists metal5_core_strap_width]} {
        add_pdn_stripe -grid core -layer Metal5 -width $metal5_core_strap_width -pitch $metal5_strap_pitch \
            -offset $metal5_core_strap_offset
        add_pdn_connect -grid core -layers {Metal5 TopMetal1}
    }
} else {
    # top: rails and TopMetal1 straps in the west end and channels, TopMetal2 straps the length of the die
    define_pdn_grid -name core -voltage_domains CORE
    add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch -offset $topmetal1_strap_offset
    add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
        -offset [expr {$topmetal2_strap_pitch / 4.0}] -extend_to_boundary
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

    # partitions: their TopMetal1 supply pins join the TopMetal2 straps that cross them
    define_pdn_grid -name partitions -macro -cells $partition_master -grid_over_pg_pins -voltage_domains CORE
    add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

# upright memories: their Metal4 supply pins run north-south, so Metal5 stripes cross them
set masters [join $macro_masters |]
define_pdn_grid -name macro_upright -macro -cells $masters -orient {R0 R180 MX MY} -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid macro_upright -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -offset [expr {$metal5_strap_pitch / 4.0}]
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# turned memories: their supply pins run east-west like Metal5, so TopMetal1 straps take them through a via stack;
# the grid spans the memory and its halo, because one over the pins alone cut the core's Metal5 straps short
# of the logic column's rails, which then lost their stacks (PDN-0178)
define_pdn_grid -name macro_turned -macro -cells $masters -orient {R90 R270 MXR90 MYR90} -grid_over_boundary \
    -halo $sram_halo -voltage_domains CORE
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}

pdngen

# the top is fed only at both ends of each TopMetal2 strap, on the west and east die edges
if {[llength $partitions] > 0} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set feed [expr {round($topmetal2_feed_length * $dbu)}]
    set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        set feeds 0
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $topmetal2} {
                    continue
                }
                foreach {edge from to} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $feed}] \
                                             [$die xMax] [expr {[$die xMax] - $feed}] [$die xMax]] {
                    if {($edge == [$die xMin] && [$shape xMin] == $edge) || ($edge == [$die xMax] && [$shape xMax] == $edge)} {
                        set pin [odb::dbBPin_create $bterm]
                        odb::dbBox_create $pin $topmetal2 $from [$shape yMin] $to [$shape yMax]
                        $pin setPlacementStatus FIRM
                        incr feeds
                    }
                }
            }
        }
        puts "top grid: $net_name fed at $feeds strap ends"
    }
}

# no supply via or Metal5 strap in the street, whose Metal5 is the top's; the rails on its edges belong to the rows beside it
if {[llength $street_pins] > 0} {
    lassign [street_box] street_left street_bottom street_right street_top
    set street_low [expr {round($street_bottom * $dbu)}]
    set street_high [expr {round($street_top * $dbu)}]
    set inner_low [expr {round(($street_bottom + $street_edge_clearance) * $dbu)}]
    set inner_high [expr {round(($street_top - $street_edge_clearance) * $dbu)}]
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                # a via stack on a memory pin that crosses the street reaches in from below its edge
                if {[$shape isVia] && [$shape yMax] > $inner_low && [$shape yMin] < $inner_high} {
                    odb::dbSBox_destroy $shape
                    incr removed
                } elseif {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5" \
                          && [$shape yMax] > $street_low && [$shape yMin] < $street_high} {
                    odb::dbSBox_destroy $shape
                    incr removed
                }
            }
        }
    }
    puts "street: removed $removed supply vias and Metal5 straps"
}

check_supplies

save_stage 3_pdn
