source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# new cells go beside the street, never into it; the position is the cell's origin
proc off_street {x y master} {
    set height [microns [$master getHeight]]
    if {[llength $::street_pins] > 0} {
        lassign [street_box] left bottom right top
        if {$y + $height > $bottom && $y < $top} {
            set y [expr {$y < ($bottom + $top) / 2.0 ? $bottom - $height : $top}]
        }
    }
    return [list [dbu $x] [dbu $y]]
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# removes a cell whose outputs drive nothing, and then the drivers that fed only it
proc remove_unloaded {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
            lappend outputs $net
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set driver [output_iterm $net]
        if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            remove_unloaded [$driver getInst]
        } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set placeholder [$block findNet scan_data_placeholder]
if {$placeholder ne "NULL"} {
    $placeholder setDoNotTouch 0
    [$block findInst scan_data_placeholder_tie] setDoNotTouch 0
}

# scan flops with their clock domains and places
set flops {}
set domain_size [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    dict incr domain_size $domain
    lappend flops [list $inst $domain {*}[centre $inst]]
}
set flop_count [llength $flops]
puts "scan: $flop_count flops in [dict size $domain_size] clock domains"
dict for {domain size} $domain_size {
    puts [format "  %-32s %6d" $domain $size]
}

# one slice a phy in a partition; at the top, the west end and then the fenced east column, so that a chain
# crosses the die once rather than in every band of rows
set top_level [expr {[llength [partition_instances]] > 0}]
if {$top_level} {
    set slices 2
} else {
    set slices $phys_per_level
}
set slice_width [expr {$core_width / $slices}]
set by_slice [dict create]
foreach flop $flops {
    lassign $flop inst domain x y
    if {$top_level} {
        set slice [expr {[$inst getGroup] ne "NULL"}]
    } else {
        set slice [expr {min($slices - 1, max(0, int(($x - $core_left) / $slice_width)))}]
    }
    dict lappend by_slice [list $slice $domain] $flop
}

# order: slice by slice; in each, a domain at a time, so that a chain changes domain seldom, with the
# largest domain at the slice boundaries; in each domain, a serpentine over bands of rows
set common_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]
set slice_domains {}
for {set slice 0} {$slice < $slices} {incr slice} {
    set others {}
    dict for {key members} $by_slice {
        lassign $key member_slice domain
        if {$member_slice == $slice && $domain ne $common_domain} {
            lappend others $domain
        }
    }
    set others [lsort $others]
    if {$slice % 2} {
        set domains [concat [list $common_domain] [lreverse $others]]
    } else {
        set domains [concat $others [list $common_domain]]
    }
    lappend slice_domains [lmap domain $domains {
        if {![dict exists $by_slice [list $slice $domain]]} {
            continue
        }
        set domain
    }]
}

# a slice ends on the domain that the next slice begins with, where it has that domain, so that no lockup
# sits at a slice boundary. A lockup's output is a half-cycle path even in func, since the scan data pins'
# checks do not depend on SCE, and at the top the hop into the east column runs the length of the strip
for {set slice 0} {$slice < $slices - 1} {incr slice} {
    set domains [lindex $slice_domains $slice]
    set next_first [lindex $slice_domains [expr {$slice + 1}] 0]
    set position [lsearch -exact $domains $next_first]
    if {$position >= 0} {
        set domains [concat [lreplace $domains $position $position] [list $next_first]]
        lset slice_domains $slice $domains
    }
}

set band_height [expr {$scan_row_band * $row_height}]
set ordered {}
set group 0
for {set slice 0} {$slice < $slices} {incr slice} {
    foreach domain [lindex $slice_domains $slice] {
        set keyed {}
        set bands [expr {int(ceil(($die_height - $core_bottom) / $band_height))}]
        foreach flop [dict get $by_slice [list $slice $domain]] {
            lassign $flop inst domain x y
            set band [expr {int(($y - $core_bottom) / $band_height)}]
            if {$group % 2} {
                set band [expr {$bands - $band}]
            }
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
        incr group
    }
}

# a synchronizer's stages go into the chain together and in order, at the place of the first one met, so
# that stage 0 drives only stage 1 on both its D and SI pins
proc sync_key {inst} {
    if {![regexp $::sync_flop_pattern [$inst getName] -> owner stage bit]} {
        return ""
    }
    return [list "$owner$bit" $stage]
}

set sync_stages [dict create]
foreach flop $ordered {
    set key [sync_key [lindex $flop 0]]
    if {$key ne ""} {
        dict lappend sync_stages [lindex $key 0] [list [lindex $key 1] $flop]
    }
}
set units {}
set placed [dict create]
foreach flop $ordered {
    set key [sync_key [lindex $flop 0]]
    if {$key eq ""} {
        lappend units [list $flop]
        continue
    }
    set owner [lindex $key 0]
    if {[dict exists $placed $owner]} {
        continue
    }
    dict set placed $owner 1
    set domains [lsort -unique [lmap entry [dict get $sync_stages $owner] {lindex $entry 1 1}]]
    if {[llength $domains] > 1} {
        error "synchronizer $owner spans clock domains: $domains"
    }
    lappend units [lmap entry [lsort -integer -index 0 [dict get $sync_stages $owner]] {lindex $entry 1}]
}
puts "scan: [dict size $sync_stages] synchronizer chains kept together"

# a chain ends on a flop of the end domain, which the constraints time at scan_out, a bank gate's branch of it
# included; never on a synchronizer's first stage, nor on a flop that already drives a port
proc good_chain_end {unit} {
    set flop [lindex $unit end]
    set inst [lindex $flop 0]
    if {[lindex $flop 1] ni [list $::scan_end_domain "$::scan_end_domain gated"] \
            || [regexp $::sync_first_stage_pattern [$inst getName]]} {
        return 0
    }
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# chains are cut between units, each at the unit boundary nearest its share of the flops
set chains {}
set members {}
set count 0
set chain 0
foreach unit $units {
    set boundary [expr {($chain + 1) * $flop_count / double($scan_chains)}]
    set size [llength $unit]
    if {$chain < $scan_chains - 1 && [llength $members] > 0 && $count + $size / 2.0 > $boundary} {
        lappend chains $members
        set members {}
        incr chain
    }
    lappend members $unit
    incr count $size
}
lappend chains $members

# a chain that does not end well takes the suitable unit nearest its last flop as its new end
set ended {}
foreach members $chains {
    if {![good_chain_end [lindex $members end]]} {
        lassign [lrange [lindex $members end end] 2 3] end_x end_y
        set best -1
        for {set k 0} {$k < [llength $members] - 1} {incr k} {
            set unit [lindex $members $k]
            if {![good_chain_end $unit]} {
                continue
            }
            lassign [lrange [lindex $unit end] 2 3] x y
            set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
        }
        if {$best < 0} {
            error "scan chain [llength $ended] has no flop that may end it"
        }
        set moved [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend members $moved
    }
    lappend ended [concat {*}$members]
}
set chains $ended

# stitch: scan_in, the flops in order with a lockup latch wherever the domain changes, scan_out;
# the latch is open while its launching clock is low, so it holds the data for half a cycle
set report [open [file join $::build_dir scan_chains.txt] w]
puts $report [format "%-6s %7s %8s  %s" chain length lockups domains]
set lockup_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set previous ""
    set lockups 0
    set domains {}
    foreach flop $members {
        lassign $flop inst domain x y
        if {$previous ne "" && $domain ne [lindex $previous 1]} {
            set launch [lindex $previous 0]
            set inverted [string match "* inverted" [lindex $previous 1]]
            set latch_master [[ord::get_db] findMaster [expr {$inverted ? "sg13g2_dlhrq_1" : $scan_lockup_cell}]]
            if {[$block findNet scan_lockup_reset_n] eq "NULL"} {
                set tie_high [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
                set lockup_reset [odb::dbNet_create $block scan_lockup_reset_n]
                [$tie_high findITerm L_HI] connect $lockup_reset
                $tie_high setLocation {*}[off_street $x $y [$tie_high getMaster]]
                $tie_high setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $net
            [$latch findITerm RESET_B] connect $lockup_reset
            foreach mterm [$latch_master getMTerms] {
                if {[$mterm getName] in {GATE GATE_N}} {
                    [$latch findITerm [$mterm getName]] connect [[$launch findITerm CLK] getNet]
                }
            }
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            # beside the launching flop, whose clock it shares; halfway to a far capture flop it drew that clock
            # net across the die
            lassign [centre $launch] launch_x launch_y
            $latch setLocation {*}[off_street $launch_x $launch_y $latch_master]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        if {[llength $domains] == 0 || [lindex $domains end] ne $domain} {
            lappend domains $domain
        }
        reconnect [$inst findITerm SCD] $net
        set net [output_net $inst Q]
        set previous $flop
    }

    # scan_out is tied off in the RTL; the tie net may feed other pins too, so only the port leaves it
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        set driver [output_iterm $old]
        if {$driver ne ""} {
            remove_unloaded [$driver getInst]
        } elseif {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net

    incr lockup_total $lockups
    puts $report [format "%-6d %7d %8d  %s" $chain [llength $members] $lockups [join $domains " > "]]
}
close $report
puts "scan: $scan_chains chains, $lockup_total lockup latches"

# hold repair buffered the scan input of a second stage off the first stage's output, which then fed two cells
foreach entries [dict values $sync_stages] {
    foreach entry $entries {
        lassign $entry stage flop
        if {$stage == 0} {
            [[[lindex $flop 0] findITerm Q] getNet] setDoNotTouch 1
        }
    }
}
check_sync_first_stages $sync_flop_pattern

# every scan data pin now has its chain
set placeholder [$block findNet scan_data_placeholder]
if {$placeholder ne "NULL"} {
    if {[llength [$placeholder getITerms]] > 1} {
        error "[expr {[llength [$placeholder getITerms]] - 1}] scan data pins are left on the placeholder"
    }
    remove_unloaded [$block findInst scan_data_placeholder_tie]
}

# scan enable tree: groups of nearby loads, each under a buffer, level by level up to the port
set scan_enable [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set items {}
foreach iterm [$scan_enable getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
        lappend items [list $iterm {*}[centre [$iterm getInst]]]
    }
}
set level 0
while {[llength $items] > $scan_enable_fanout} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set low_y [tcl::mathfunc::min {*}$ys]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - $low_y + 1.0}]
    set height [expr {sqrt($spread_x * $spread_y * $scan_enable_fanout / [llength $items])}]
    set keyed {}
    foreach item $items {
        lassign $item iterm x y
        set band [expr {int(($y - $low_y) / $height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    set next {}
    for {set start 0} {$start < [llength $keyed]} {incr start $scan_enable_fanout} {
        set loads [lrange $keyed $start [expr {$start + $scan_enable_fanout - 1}]]
        set name "scan_enable_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        # the net takes a name of its own, since a netlist cannot hold a wire and a cell of one name
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm X] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $loads {
            lassign [lindex $entry 2] iterm x y
            reconnect $iterm $net
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $loads]}]
        set y [expr {$sum_y / [llength $loads]}]
        $buffer setLocation {*}[off_street $x $y $buffer_master]
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    incr level
}
foreach item $items {
    reconnect [lindex $item 0] $scan_enable
}
puts "scan: scan_en tree of $level levels"

# legal before repair, so that the floorplan check reads this placement
join_fences
detailed_placement
check_placement

save_stage 5_scan_stitch
