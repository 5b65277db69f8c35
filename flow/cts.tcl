source [file join [file dirname [info script]] common.tcl]
# the top's trunk and taps are balanced on propagated arrivals, so the planned latency is left out there
if {[info exists partition_master]} {
    set ::clock_tree_built 1
}
load_stage 6_detail_place

set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# the library's fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger
set_max_fanout $max_fanout [current_design]
set clock_tree_options {}
flow_hook cts

# a clock gate stands at the centre of its loads, since the placer, which sees no clock, left one 1.2 ns of wire
# from its flops; the bank gates are moved first, as they are loads of the gates above them
proc load_centre {inst pin} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc fed_by_mux {gate} {
    set driver [output_iterm [[$gate findITerm CLK] getNet]]
    if {$driver eq "" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [$driver getInst]
}

proc centre_bank_gates {with_muxes} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            lappend gates $inst
        }
    }
    # the bank gates first, then a gate fed straight from a clock mux (a recovered clock's) together with its
    # mux, which the placer left beside the core side's synchronizers, a millimetre from the gate's loads
    set muxed {}
    foreach inst $gates {
        if {$with_muxes && [fed_by_mux $inst] ne ""} {
            lappend muxed $inst
            continue
        }
        set centre [load_centre $inst GCLK]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
        }
    }
    foreach inst $muxed {
        set centre [load_centre $inst GCLK]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
            [fed_by_mux $inst] setLocation {*}$centre
        }
    }
    detailed_placement
}

set partitions [partition_instances]
if {[llength $partitions] == 0} {
    centre_bank_gates 1
    clock_tree_synthesis -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$clock_tree_options
} else {
    set block [ord::get_db_block]
    set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set street_row [expr {int(floor($die_height / 2.0 / $row_height + 1e-6))}]
    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [expr {round([microns [[$row getBBox] yMin]] / $row_height)}] [$row getOrient]
    }

    proc place_clock_cell {inst x row} {
        $inst setOrient [dict get $::row_orient $row]
        $inst setLocation [dbu [expr {floor($x / 0.48) * 0.48}]] [dbu [expr {$row * $::row_height}]]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }

    proc new_clock_buffer {name master input x row} {
        set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
        $net setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        place_clock_cell $inst $x $row
        return $net
    }

    # the root: the core clock mux's output, which every partition's centre pin hangs on
    set root [[[lindex $partitions 0] findITerm core_clk] getNet]
    set mux [[output_iterm $root] getInst]
    set sinks {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $mux && $inst ni $partitions && [[$inst getMaster] getName] ne "sg13g2_mux2_1"} {
            lappend sinks $iterm
        }
    }
    set east_sinks {}
    set west_sinks {}
    foreach iterm $sinks {
        if {[[$iterm getInst] getGroup] ne "NULL"} {
            lappend east_sinks $iterm
        } else {
            lappend west_sinks $iterm
        }
    }

    # cells sit in the rows just above the street's middle, one a row, since a channel's rows hold one
    # sg13g2_buf_16; the street nets' cells take the rows below
    set trunk_width [microns [[[ord::get_db] findMaster $trunk_buffer] getWidth]]
    set west_x [expr {[microns [[[lindex $partitions 0] getBBox] xMin]] - $sram_halo - $trunk_width}]
    set channel_x {}
    foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
        lappend channel_x [expr {([microns [[$left getBBox] xMax]] + [microns [[$right getBBox] xMin]] - $trunk_width) / 2.0}]
    }
    set east_edge [microns [[[lindex $partitions end] getBBox] xMax]]
    set east_x [expr {($east_edge + $die_width - $trunk_width) / 2.0}]
    place_clock_cell $mux [expr {[microns [[$block getCoreArea] xMin]] + 1.0}] [expr {$street_row + $clock_root_row}]

    # trunk: the west end's east edge, the channel between partitions 1 and 2, then the channels between 0 and 1
    # and between 2 and 3, each of which drives the centre pins of its two neighbours; every pin sees four
    # buffers and the same wire
    lassign $channel_x channel_01 channel_12 channel_23
    set trunk_0 [new_clock_buffer core_trunk_0 $trunk_buffer $root $west_x $street_row]
    set trunk_1 [new_clock_buffer core_trunk_1 $trunk_buffer $trunk_0 $channel_01 $street_row]
    set branch_west [new_clock_buffer core_trunk_12_west $trunk_buffer $trunk_1 $channel_12 $street_row]
    set branch_east [new_clock_buffer core_trunk_12_east $trunk_buffer $trunk_1 $channel_12 [expr {$street_row + 1}]]
    set leaves [list \
        [new_clock_buffer core_trunk_01_west $trunk_buffer $branch_west $channel_01 [expr {$street_row + 1}]] \
        [new_clock_buffer core_trunk_01_east $trunk_buffer $branch_west $channel_01 [expr {$street_row + 2}]] \
        [new_clock_buffer core_trunk_23_west $trunk_buffer $branch_east $channel_23 $street_row] \
        [new_clock_buffer core_trunk_23_east $trunk_buffer $branch_east $channel_23 [expr {$street_row + 1}]]]
    foreach partition $partitions leaf $leaves {
        set pin [$partition findITerm core_clk]
        $pin disconnect
        $pin connect $leaf
    }
    set trunk_nets [list $trunk_0 $trunk_1 $branch_west $branch_east]

    # the east column's registers take a fifth leaf from the last branch point
    set east_feed [new_clock_buffer core_trunk_23_column $trunk_buffer $branch_east $channel_23 [expr {$street_row + 2}]]
    lappend trunk_nets $east_feed
    set east_tap [new_clock_buffer core_tap_east $tap_buffer $east_feed $east_x $street_row]
    set west_tap [new_clock_buffer core_tap_west $tap_buffer $root $west_x [expr {$street_row + 2}]]
    foreach iterm $east_sinks {
        $iterm disconnect
        $iterm connect $east_tap
    }
    foreach iterm $west_sinks {
        $iterm disconnect
        $iterm connect $west_tap
    }
    puts "trunk: [llength $west_sinks] sinks in the west end, [llength $east_sinks] in the east column"

    create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
    # the leaves keep the default rule: the centre pins stand 6 um apart in the partition's own Metal5, and a
    # leaf at twice the spacing left the router no way past it to the next pin
    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    foreach net [concat $trunk_nets $leaves] {
        $net setDoNotTouch 1
    }

    # the east column is too narrow for a built tree, whose buffers the fence keeps out: its registers hang in
    # groups along the column under leaf buffers on the tap
    set east_sinks [lsort -real -index 1 [lmap iterm $east_sinks {
        list $iterm [microns [lindex [[$iterm getInst] getLocation] 1]]
    }]]
    set leaf_x [expr {$die_width - [microns [[[ord::get_db] findMaster $clock_mend_buffer] getWidth]] - 1.0}]
    for {set start 0} {$start < [llength $east_sinks]} {incr start $clock_cluster_size} {
        set group [lrange $east_sinks $start [expr {$start + $clock_cluster_size - 1}]]
        set y 0.0
        foreach entry $group {
            set y [expr {$y + [lindex $entry 1] / [llength $group]}]
        }
        set leaf [new_clock_buffer core_leaf_east_[expr {$start / $clock_cluster_size}] $clock_mend_buffer $east_tap \
            $leaf_x [expr {int($y / $row_height)}]]
        foreach entry $group {
            [lindex $entry 0] disconnect
            [lindex $entry 0] connect $leaf
        }
    }
    set east_sinks [lmap entry $east_sinks {lindex $entry 0}]

    centre_bank_gates 0

    # the top's own tree below the west tap, and hclk's below its mux
    set tree_nets [list [$west_tap getName]]
    foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
        set driver [[$iterm getInst] findITerm X]
        if {$driver ne "NULL"} {
            lappend tree_nets [[$driver getNet] getName]
        }
    }
    # a listed net's tree stops at a clock gate, so each bank gate's own net is listed too; the tree builder
    # does not balance a gate's branch against its neighbours, so the registers free of a gate and the gates
    # each move to a branch of their own, and whichever branch arrives first takes delay stages until the two
    # come level
    set free_branches {}
    foreach net_name $tree_nets {
        set net [$block findNet $net_name]
        set gates {}
        set free {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
                lappend gates $iterm
            } else {
                lappend free $iterm
            }
        }
        if {[llength $gates] == 0 || [llength $free] == 0} {
            continue
        }
        set driver [[output_iterm $net] getInst]
        set x [microns [lindex [$driver getLocation] 0]]
        set row [expr {int(round([microns [lindex [$driver getLocation] 1]] / $row_height)) + 1}]
        set branch [new_clock_buffer ${net_name}_free $tap_buffer $net $x $row]
        foreach iterm $free {
            $iterm disconnect
            $iterm connect $branch
        }
        set gated_branch [new_clock_buffer ${net_name}_gated $tap_buffer $net $x [expr {$row + 1}]]
        foreach iterm $gates {
            $iterm disconnect
            $iterm connect $gated_branch
        }
        lappend free_branches [list $net_name $branch $free $x $row $gated_branch]
        lappend tree_nets [$gated_branch getName]
        puts "tree: [llength $free] registers of $net_name on a branch beside one of [llength $gates] bank gates"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            set gated_net [[[$inst findITerm CLK] getNet] getName]
            if {$gated_net in $tree_nets} {
                lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
            }
        }
    }
    foreach entry $free_branches {
        lappend tree_nets [[lindex $entry 1] getName]
    }
    clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $clock_cluster_size -apply_ndr none {*}$clock_tree_options

    # in shift the hclk mux takes the core clock; from the west tree's root its registers come out level with
    # the core registers, where from the mux's own root they were 1.7 ns early and missed hold against them
    foreach iterm [$root getITerms] {
        if {[$iterm getInst] ne $mux && [[[$iterm getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
            $iterm disconnect
            $iterm connect $west_tap
        }
    }
    join_fences
    detailed_placement
    estimate_parasitics -placement

    # the shared root takes delay stages until the centre pins see the planned latency less the partition's own
    # insertion, then each tap until its registers meet the partitions' registers on average
    proc mean_arrival {iterms} {
        set sum 0.0
        foreach iterm $iterms {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        return [expr {$sum / [llength $iterms]}]
    }

    proc add_delay {driver sinks target prefix places} {
        set step 0.0
        set count 0
        foreach place $places {
            lassign $place x row
            set arrival [mean_arrival $sinks]
            if {$arrival + $step / 2.0 >= $target} {
                break
            }
            set owner [$driver getInst]
            $owner setDoNotTouch 0
            insert_buffer -net [[$driver getNet] getName] -buffer_cell $::clock_delay_buffer -buffer_name ${prefix}_$count \
                -net_name ${prefix}_${count}_out
            $owner setDoNotTouch 1
            foreach iterm [[$driver getNet] getITerms] {
                if {$iterm ne $driver} {
                    place_clock_cell [$iterm getInst] $x $row
                }
            }
            estimate_parasitics -placement
            set step [expr {[mean_arrival $sinks] - $arrival}]
            incr count
        }
        puts [format "trunk: %s %d stages, %.3f ns against %.3f ns" $prefix $count [mean_arrival $sinks] $target]
    }

    set centre_pins [lmap partition $partitions {$partition findITerm core_clk}]
    lassign [dict get $partition_clock_insertion core_clk] insertion_min insertion_max
    set insertion_mid [expr {($insertion_min + $insertion_max) / 2.0}]
    # a strong driver beside the mux takes the root's wire across the west end under the trunk's rule, and the
    # root's stages stand between the two
    $mux setDoNotTouch 0
    insert_buffer -net [[[$mux findITerm X] getNet] getName] -buffer_cell $trunk_buffer -buffer_name core_root_drive \
        -net_name core_root_drive_out
    $mux setDoNotTouch 1
    set root_drive [[lindex [lsearch -all -inline -not [[[$mux findITerm X] getNet] getITerms] [$mux findITerm X]] 0] getInst]
    set root_x [expr {[microns [[$mux getBBox] xMax]] + 1.0}]
    place_clock_cell $root_drive $root_x [expr {$street_row + $clock_root_row}]
    set root_wire [[$root_drive findITerm X] getNet]
    $root_wire setDoNotTouch 1
    assign_ndr -ndr clock_trunk -net [$root_wire getName]
    estimate_parasitics -placement
    set places {}
    for {set row [expr {$street_row + $clock_root_row + 1}]} {$row < $street_row + 40} {incr row} {
        lappend places [list $root_x $row]
    }
    add_delay [$mux findITerm X] $centre_pins [expr {$core_clock_target - $insertion_mid}] core_root $places
    set register_target [expr {[mean_arrival $centre_pins] + $insertion_mid}]
    set places {}
    for {set row [expr {$street_row - 2 * [llength $street_nets] - 1}]} {$row > $street_row - 40} {incr row -1} {
        lappend places [list $west_x $row]
    }
    # registers below a clock, the gated ones counted through their gate
    proc registers_below {root_name gated} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL" || [[$inst getMaster] getName] eq $::clock_gate_cell} {
                continue
            }
            set iterm $pin
            set through_gate 0
            for {set depth 0} {$depth < 30} {incr depth} {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    break
                }
                if {[$net getName] eq $root_name} {
                    if {$through_gate == $gated} {
                        lappend found $pin
                    }
                    break
                }
                set driver [output_iterm $net]
                if {$driver eq ""} {
                    break
                }
                set owner [$driver getInst]
                if {[[$owner getMaster] getName] eq $::clock_gate_cell} {
                    set through_gate 1
                    set iterm [$owner findITerm CLK]
                } elseif {[$owner findITerm A] ne "NULL"} {
                    set iterm [$owner findITerm A]
                } else {
                    break
                }
            }
        }
        return $found
    }
    # bank gates below the west tap differ in their subtrees' depth, so each gate whose registers arrive early
    # takes delay stages ahead of its clock pin until its mean comes level with the latest gate's
    proc reaches_net {iterm root_name} {
        for {set depth 0} {$depth < 30} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return 0
            }
            if {[$net getName] eq $root_name} {
                return 1
            }
            set driver [output_iterm $net]
            if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
                return 0
            }
            set iterm [[$driver getInst] findITerm A]
        }
        return 0
    }
    set bank_registers [dict create]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [[$inst getMaster] getName] eq $clock_gate_cell} {
            continue
        }
        set iterm $pin
        for {set depth 0} {$depth < 30} {incr depth} {
            set driver [output_iterm [$iterm getNet]]
            if {$driver eq ""} {
                break
            }
            set owner [$driver getInst]
            if {[[$owner getMaster] getName] eq $clock_gate_cell} {
                dict lappend bank_registers [$owner getName] $pin
                break
            }
            if {[$owner findITerm A] eq "NULL"} {
                break
            }
            set iterm [$owner findITerm A]
        }
    }
    set gate_means {}
    dict for {gate_name pins} $bank_registers {
        set gate [$block findInst $gate_name]
        if {[reaches_net [$gate findITerm CLK] [$west_tap getName]]} {
            lappend gate_means [list $gate [mean_arrival $pins]]
        }
    }
    if {[llength $gate_means] > 0} {
        set latest [tcl::mathfunc::max {*}[lmap entry $gate_means {lindex $entry 1}]]
        set inserted 0
        foreach entry $gate_means {
            lassign $entry gate mean
            set stages [expr {int(floor(($latest - $mean) / $bank_delay_step + 0.5))}]
            lassign [$gate getLocation] x y
            for {set stage 0} {$stage < $stages} {incr stage} {
                insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins "[$gate getName]/CLK"] \
                    -location [list [microns $x] [microns $y]] -buffer_name bank_delay_$inserted -net_name bank_delay_${inserted}_out
                incr inserted
            }
        }
        estimate_parasitics -placement
        puts [format "tree: %d bank gates below the west tap, latest mean %.3f ns, %d delay stages ahead of gates" \
            [llength $gate_means] $latest $inserted]
    }

    # the west tap brings the later of its two branches to the register target, and the earlier branch then
    # takes stages of its own until its mean meets the later one's
    set west_name [$west_tap getName]
    set west_registers [registers_below $west_name 1]
    if {[llength $west_registers] == 0} {
        set west_registers $west_sinks
    }
    foreach entry $free_branches {
        lassign $entry net_name branch free
        if {$net_name eq $west_name && [llength $west_registers] > 0 && [mean_arrival $free] > [mean_arrival $west_registers]} {
            set west_registers $free
        }
    }
    add_delay [[$block findInst core_tap_west] findITerm X] $west_registers $register_target core_delay_west $places
    foreach entry $free_branches {
        lassign $entry net_name branch free x row gated_branch
        set gated [registers_below $net_name 1]
        if {[llength $gated] == 0} {
            continue
        }
        set free_mean [mean_arrival $free]
        set gated_mean [mean_arrival $gated]
        puts [format "tree: %s free branch at %.3f ns, gated at %.3f ns, before their stages" $net_name $free_mean $gated_mean]
        if {$free_mean <= $gated_mean} {
            set first_row [expr {$row + 1}]
            set early_branch $branch
            set early_sinks $free
            set target $gated_mean
            set suffix free_delay
        } else {
            set first_row [expr {$row + 2}]
            set early_branch $gated_branch
            set early_sinks $gated
            set target $free_mean
            set suffix gated_delay
        }
        set places {}
        for {set step 1} {$step < 30} {incr step} {
            lappend places [list $x [expr {$first_row + $step}]]
        }
        add_delay [output_iterm $early_branch] $early_sinks $target ${net_name}_$suffix $places
        puts [format "tree: %s free branch at %.3f ns, gated at %.3f ns" $net_name [mean_arrival $free] [mean_arrival $gated]]
    }
    set places {}
    for {set row [expr {$street_row + 1}]} {$row < $street_row + 30} {incr row} {
        lappend places [list $east_x $row]
    }
    add_delay [[$block findInst core_tap_east] findITerm X] $east_sinks $register_target core_delay_east $places
}

# small clocks
mend_small_clocks $clock_mend_buffer

estimate_parasitics -placement

# The gated recovered-clock pulse is what the tree's cells leave of the PHY's phase: each buffer or inverter takes
# the difference of its rising and falling delays from it, and which side wins depends on the cell's size against
# its load, so the tree builder's choice left the shortest gated phase anywhere from 45.1% to 46.0% of the period
# from one placement to the next (the gated pulse check's stages). The cells on the clock paths of sinks short of
# the aim are sized again, one at a time, keeping a size where it lowers the phy's summed shortfall and the edges
# at its loads stay below the slew aim, at the slow corner that binds.
proc gated_tree_sinks {gclk} {
    set sinks {}
    set front [list $gclk]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
                if {[get_property $load direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $load]
                set master [get_property $cell liberty_cell]
                if {[get_property $master is_buffer] || [get_property $master is_inverter] ||
                    ([get_property $master is_clock_gate] && [get_property $load is_clock])} {
                    foreach pin [get_pins -of_objects $cell] {
                        if {[get_property $pin direction] eq "output"} {
                            lappend next $pin
                        }
                    }
                } elseif {[get_property $load is_register_clock]} {
                    lappend sinks $load
                }
            }
        }
        set front $next
    }
    return $sinks
}

# the shorter phase at a sink, in % of the period, with the pin's phase at the PHY's bound, as the check takes it
proc gated_phase {pin period offset_high offset_low} {
    set high [expr {fmod([get_property $pin arrival_min_fall] - [get_property $pin arrival_max_rise] + 100 * $period, $period)}]
    set low [expr {fmod([get_property $pin arrival_min_rise] - [get_property $pin arrival_max_fall] + 100 * $period, $period)}]
    return [expr {min(100.0 * $high / $period - $offset_high, 100.0 * $low / $period - $offset_low)}]
}

# the tree's buffers and inverters between a sink and its rx gate, through a bank gate where there is one
proc gated_path_cells {sink} {
    set cells {}
    set pin $sink
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell liberty_cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            lappend cells [get_full_name $cell]
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        } elseif {[get_property $master is_clock_gate] && [get_full_name $cell] ni $::rx_gate_names} {
            set pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
        } else {
            break
        }
        if {[llength $pin] != 1} {
            break
        }
    }
    return $cells
}

# the summed shortfall of the sinks under the aim
proc gated_shortfall {sinks period offset_high offset_low aim} {
    set sum 0.0
    foreach sink $sinks {
        set phase [gated_phase $sink $period $offset_high $offset_low]
        if {$phase < $aim} {
            set sum [expr {$sum + $aim - $phase}]
        }
    }
    return $sum
}

proc size_gated_trees {aim slew_aim passes pin_duty} {
    set block [ord::get_db_block]
    set ::rx_gate_names {}
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::clock_gate_cell && [fed_by_mux $inst] ne ""} {
            lappend gates $inst
            lappend ::rx_gate_names [$inst getName]
        }
    }
    set resized 0
    foreach gate $gates {
        set gclk [get_pins "[$gate getName]/GCLK"]
        set clock [lindex [get_property $gclk clocks] 0]
        set period [get_property $clock period]
        set waveform [$clock waveform]
        # the waveform and the clock's own period are in seconds, the period property in ns
        set pin_high [expr {100.0 * ([lindex $waveform 1] - [lindex $waveform 0]) / [$clock period]}]
        set offset_high [expr {$pin_high - $pin_duty}]
        set offset_low [expr {100.0 - $pin_high - $pin_duty}]
        set sinks [gated_tree_sinks $gclk]
        set start [gated_shortfall $sinks $period $offset_high $offset_low $aim]
        set worst [tcl::mathfunc::min {*}[lmap sink $sinks {gated_phase $sink $period $offset_high $offset_low}]]
        set count 0
        for {set pass 0} {$pass < $passes} {incr pass} {
            # sinks near or under the aim, whose shortfall a change can move, and the cells on their paths
            set near {}
            set cells {}
            foreach sink $sinks {
                if {[gated_phase $sink $period $offset_high $offset_low] < $aim + 0.5} {
                    lappend near $sink
                    foreach name [gated_path_cells $sink] {
                        dict set cells $name 1
                    }
                }
            }
            set changed 0
            foreach name [dict keys $cells] {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                    continue
                }
                set current [[$inst getMaster] getName]
                set family [expr {[get_property [get_lib_cells */$current] is_inverter] ? "inv" : "buf"}]
                set base [gated_shortfall $near $period $offset_high $offset_low $aim]
                set best $base
                set best_master ""
                foreach master [dict get $::gated_tree_cells $family] {
                    if {$master eq $current} {
                        continue
                    }
                    replace_cell $name $master
                    set value [gated_shortfall $near $period $offset_high $offset_low $aim]
                    if {$value < $best - 0.01} {
                        set sharp 1
                        foreach output [get_pins -of_objects [get_cells $name]] {
                            if {[get_property $output direction] ne "output"} {
                                continue
                            }
                            foreach load [get_pins -of_objects [get_nets -of_objects $output]] {
                                if {[get_property $load direction] eq "input" && [get_property $load slew_max] > $slew_aim} {
                                    set sharp 0
                                }
                            }
                        }
                        if {$sharp} {
                            set best $value
                            set best_master $master
                        }
                    }
                    replace_cell $name $current
                }
                if {$best_master ne ""} {
                    replace_cell $name $best_master
                    incr changed
                }
            }
            incr count $changed
            if {$changed == 0} {
                break
            }
        }
        set end_worst [tcl::mathfunc::min {*}[lmap sink $sinks {gated_phase $sink $period $offset_high $offset_low}]]
        puts [format "tree: %s %d cells sized in %d passes, shortest gated phase %.2f%% to %.2f%%, shortfall under %.1f%% %.1f to %.1f" \
            [get_name $clock] $count [expr {min($pass + 1, $passes)}] $worst $end_worst $aim $start [gated_shortfall $sinks $period $offset_high $offset_low $aim]]
        incr resized $count
    }
    puts "tree: $resized recovered-clock tree cells sized for the gated pulse"
}

if {[llength $partitions] == 0 && [info exists gated_tree_aim]} {
    size_gated_trees $gated_tree_aim $gated_tree_slew $gated_tree_passes $gated_pin_duty
    estimate_parasitics -placement
}
join_fences
detailed_placement
check_placement -verbose

save_stage 7_cts

# latency and skew by clock, and the memory read clocks against their capture registers
set reports [file join $::build_dir reports]
file mkdir $reports
report_clock_latency -digits 3 > [file join $reports 7_clock_latency.txt]
report_clock_skew -digits 3 >> [file join $reports 7_clock_latency.txt]
check_clock_trees [file join $reports 7_clock_trees.txt]
check_scan_enable_tree $max_fanout
