# shared by every stage: paths, libraries, checkpoints

proc flow_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::flow_dir [file dirname [file normalize [info script]]]
set ::level [flow_env LEVEL praia_quad]
set ::build_dir [flow_env BUILD_DIR [file join [file dirname $::flow_dir] build $::level]]
set ::platform_dir [flow_env PLATFORM_DIR [file join [flow_env FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]]
set ::sram_dir [flow_env SRAM_DIR [file join [flow_env PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref sg13g2_sram]]
source [file join [file dirname $::flow_dir] scripts flow_checks.tcl]

file mkdir $::build_dir
set_thread_count [flow_env THREADS 4]

# level settings: outline, macro masters, pin sides
source [flow_env SETTINGS [file join $::flow_dir settings $::level.tcl]]

proc macro_lefs {} {
    set files {}
    foreach master $::macro_masters {
        lappend files [file join $::sram_dir lef $master.lef]
    }
    return $files
}

proc macro_libs {corner} {
    set files {}
    foreach master $::macro_masters {
        lappend files [file join $::sram_dir lib ${master}_$corner.lib]
    }
    return $files
}

# the partition's own views once it is hardened, else an abstract of its floorplan
proc partition_lef {} {
    set root [file join [file dirname $::flow_dir] build $::partition_master]
    set views [file join $root views $::partition_master.lef]
    if {[file exists $views]} {
        return [flow_env PARTITION_LEF $views]
    }
    return [flow_env PARTITION_LEF [file join $root abstract $::partition_master.lef]]
}

proc read_libraries {} {
    read_lef [file join $::platform_dir lef sg13g2_tech.lef]
    read_lef [file join $::platform_dir lef sg13g2_stdcell.lef]
    foreach lef [macro_lefs] {
        read_lef $lef
    }
    if {[info exists ::partition_master]} {
        read_lef [partition_lef]
    }
    read_liberty [file join $::platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach lib [macro_libs slow_1p08V_125C] {
        read_liberty $lib
    }
}

# a level whose port budgets count from its pins sets the tree's planned insertion on the register clock
# pins, because a latency on the clock would delay the ports' reference edge as well
proc read_constraints {} {
    read_sdc_strict [flow_env SDC_FILE [file join $::build_dir synth $::level.sdc]]
    if {[info exists ::planned_clock_latency] && !$::clock_tree_built} {
        foreach {clock latency} $::planned_clock_latency {
            set_clock_latency -clock $clock $latency [all_registers -clock $clock -clock_pins]
        }

        # a bank's clock gate sits one subtree above its registers, so its enable is checked that much earlier
        set gate_pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
                lappend gate_pins "[$inst getName]/CLK"
            }
        }
        if {[llength $gate_pins] > 0} {
            foreach {clock latency} $::planned_clock_latency {
                set_clock_latency -clock $clock [expr {$latency - $::clock_gate_subtree}] [get_pins $gate_pins]
            }
        }
    }
    source [file join $::platform_dir setRC.tcl]
}

proc load_stage {name} {
    read_libraries
    read_db [file join $::build_dir $name.odb]
    read_constraints
}

# the kit's corners by role; the memories' fast view is characterized at -55 C, the cells' at -40 C
set ::corner_cells {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set ::corner_macros {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

# setup is judged at the slow corner and hold at the fast one, each with its own memory views
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    read_lef [file join $::platform_dir lef sg13g2_tech.lef]
    read_lef [file join $::platform_dir lef sg13g2_stdcell.lef]
    foreach lef [macro_lefs] {
        read_lef $lef
    }
    foreach corner $corners {
        read_liberty -corner $corner [file join $::platform_dir lib sg13g2_stdcell_[dict get $::corner_cells $corner].lib]
        foreach lib [macro_libs [dict get $::corner_macros $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage_corners {name corners} {
    read_corner_libraries $corners
    read_db [file join $::build_dir $name.odb]
    read_constraints
}

# additions that belong to one tool are kept with the tools and sourced here when present
proc flow_hook {name} {
    set folder [flow_env HOOK_DIR]
    if {$folder eq ""} {
        return
    }
    set file [file join $folder $name.tcl]
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

proc save_stage {name} {
    write_db [file join $::build_dir $name.odb]
    write_def [file join $::build_dir $name.def]
}

# instances of the level's memories, found by master name
proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::macro_masters} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the street is a whole number of rows, centred on the row boundary nearest the middle of the die
proc street_box {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set core_bottom [expr {[$core yMin] / double($dbu)}]
    set rows [expr {max(2, 2 * round($::street_height / $row_height / 2.0))}]
    set middle [expr {$core_bottom + round(($::die_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
    set low [expr {$middle - $rows / 2 * $row_height}]
    set high [expr {$middle + $rows / 2 * $row_height}]
    return [list [expr {[$core xMin] / double($dbu)}] $low [expr {[$core xMax] / double($dbu)}] $high]
}

proc partition_instances {} {
    set found {}
    if {![info exists ::partition_master]} {
        return $found
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::partition_master} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cell_function {master pin} {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return ""
    }
    set port [$cell find_liberty_port $pin]
    if {$port eq "NULL" || $port eq ""} {
        return ""
    }
    return [sta::liberty_port_property $port function]
}

# clock domain of a clock pin: the port it comes from, traced back through buffers, inverters,
# gates and muxes; a mux is followed on A0, its functional input, and a gate marks the domain gated
proc clock_domain {iterm} {
    set net [$iterm getNet]
    set gated 0
    set inverted 0
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} {
            return unclocked
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set domain [[lindex $bterms 0] getName]
            if {$gated} {
                append domain " gated"
            }
            if {$inverted % 2} {
                append domain " inverted"
            }
            return $domain
        }
        set driver [output_iterm $net]
        if {$driver eq ""} {
            return unclocked
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return unclocked
        }
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend inputs [$mterm getName]
            }
        }
        if {"CLK" in $inputs} {
            set follow CLK
            set gated 1
        } elseif {"A0" in $inputs} {
            set follow A0
        } elseif {[llength $inputs] == 1} {
            set follow [lindex $inputs 0]
            if {[string match !* [cell_function $master [[$driver getMTerm] getName]]]} {
                incr inverted
            }
        } else {
            return "unclocked"
        }
        set net [[$inst findITerm $follow] getNet]
    }
    return unclocked
}

# a clock of a few registers can be left driven straight from its port, mux or gate; each register clock net
# that no buffer or inverter drives gets a buffer of its own
proc mend_small_clocks {buffer} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [get_pins -quiet [all_registers -clock_pins]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    set mended 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set driver [output_iterm $net]
        if {$driver ne ""} {
            set function [cell_function [[$driver getInst] getMaster] [[$driver getMTerm] getName]]
            if {[regexp {^!?\(?[A-Z][0-9]*\)?$} $function]} {
                continue
            }
        }
        insert_buffer -net $name -buffer_cell $buffer
        puts "clock: $name had no tree, buffered"
        incr mended
    }
    puts "clock: $mended register clock nets mended"
}

# a name for a new cell made from a port's; sign-off's extraction takes brackets in a cell name for a bus
# bit, and its parasitics then miss the net
proc plain_name {name} {
    return [string map {[ _ ] "" \\ ""} $name]
}

# a top port wired straight to a partition pin meets the partition's own port buffer and diode there
proc on_partition_only {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
        return 0
    }
    foreach iterm $iterms {
        if {![is_partition [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

proc is_partition {inst} {
    return [expr {[info exists ::partition_master] && [[$inst getMaster] getName] eq $::partition_master}]
}

# port buffers between a top port and the partition pin under it would be placed off the partition and pull
# the wire across it, so they are taken out again
proc unbuffer_partition_ports {} {
    set block [ord::get_db_block]
    set removed 0
    foreach bterm [$block getBTerms] {
        set outer [$bterm getNet]
        if {$outer eq "NULL" || [llength [$outer getITerms]] != 1} {
            continue
        }
        set buffer [[lindex [$outer getITerms] 0] getInst]
        if {[[$buffer getMaster] isBlock] || [$buffer findITerm A] eq "NULL" || [$buffer findITerm X] eq "NULL"} {
            continue
        }
        set side [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
        set inner [[$buffer findITerm $side] getNet]
        if {$inner eq "NULL" || [llength [$inner getBTerms]] > 0 || [llength [$inner getITerms]] != 2} {
            continue
        }
        set pin ""
        foreach iterm [$inner getITerms] {
            if {[$iterm getInst] ne $buffer && [is_partition [$iterm getInst]]} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            continue
        }
        $outer setDoNotTouch 0
        $buffer setDoNotTouch 0
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $inner
        $pin connect $outer
        incr removed
    }
    puts "ports: $removed buffers on ports over partition pins removed"
}

# the abstract that the top reads has no antenna figures, so each input's gates are protected by a diode
# beside its pin, where the top's wire lands
proc protect_input_pins {diode} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [on_partition_only $net]} {
            continue
        }
        set inst [odb::dbInst_create $block $master "input_diode_[plain_name [$bterm getName]]"]
        # a kept port net takes its diode all the same
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $kept
        set box [$bterm getBBox]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        incr count
    }
    global_connect
    puts "antenna: $count input diodes"
}

# each net's pins and their places, to find the nets that an edit of the routed layout touched
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc unroute_changed_nets {before} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr count
        }
    }
    puts "eco: $count nets to route again"
}

# nets left in a violation lose their wires and are routed again, and antennas that the route leaves get
# diodes and another route. The router's own rip-up takes only the nets of a short, which is not enough where
# a third net's wire closes the way
proc route_until_clean {report {rounds 3}} {
    lassign [split $::routing_layers -] bottom_layer top_layer
    for {set round 0} {1} {incr round} {
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set nets {}
        foreach violation [router_violations $report] {
            foreach name [lindex $violation 1] {
                if {$name ni $nets} {
                    lappend nets $name
                }
            }
        }
        set antennas [check_antennas]
        puts "route: round $round, [llength [router_violations $report]] violations on [llength $nets] nets, $antennas antenna violations"
        if {([llength $nets] == 0 && $antennas == 0) || $round == $rounds} {
            break
        }

        global_route -start_incremental
        set before [net_signatures]
        foreach name $nets {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {$antennas > 0} {
            repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
            join_fences
            detailed_placement
            check_placement -verbose
            unroute_changed_nets $before
        }
        global_route -end_incremental
    }
}

# routed wires, as extracted beside the router, for both corners
proc read_stage_parasitics {name} {
    set spef [file join $::build_dir $name.spef]
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}

# buffer_ports leaves out inputs held by case analysis (scan_in, and quad_id, which the top ties), which
# still switch in shift or sit on a port that needs a buffer; each gets one here
proc buffer_remaining_inputs {buffer} {
    set block [ord::get_db_block]
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                || [$bterm getName] in $sources || [on_partition_only $net]} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1} {
            set load [lindex $loads 0]
            set master [[$load getInst] getMaster]
            set output [output_iterm_of [$load getInst]]
            if {$output ne "" && [cell_function $master [[$output getMTerm] getName]] eq [[$load getMTerm] getName]} {
                continue
            }
        }
        # timing repair took most of these out again, as buffers that gain nothing
        set inst [insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_buffer_[plain_name [$bterm getName]]]
        set_dont_touch $inst
        incr count
    }
    puts "ports: $count held inputs buffered"
}

# later repair took a port's buffer out again and hung logic on the port net, so every port net that ends in a
# single buffer is kept as it is, with its buffer
proc keep_port_buffers {} {
    set block [ord::get_db_block]
    set kept 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr pins
            }
        }
        if {$pins != 2 || ![regexp {^[A-Z][0-9]*$} [cell_function $master X]]} {
            continue
        }
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr kept
    }
    puts "ports: $kept port buffers kept"
}

# buffers and gates that drive only cells of a fence join it, or the legalizer leaves them outside and their
# wires cross a partition to reach it; followed back until no driver is left to add, but only from within
# fence_reach of the fence, so that the repeaters of a long wire stay where they are
proc join_fences {} {
    set block [ord::get_db_block]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
                continue
            }
            set group ""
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
                    if {$load eq $iterm} {
                        continue
                    }
                    set load_group [[$load getInst] getGroup]
                    if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
                        set fenced 0
                    }
                    set group $load_group
                }
            }
            if {!$fenced || $group eq "" || $group eq "NULL" || [$group getRegion] eq "NULL"} {
                continue
            }
            set box [lindex [[$group getRegion] getBoundaries] 0]
            set location [$inst getLocation]
            set gap [expr {max([$box xMin] - [lindex $location 0], [lindex $location 0] - [$box xMax], 0)}]
            if {$gap > [dbu $::fence_reach]} {
                continue
            }
            $group addInst $inst
            $inst setLocation [expr {[$box xMin] + ([$box xMax] - [$box xMin] - [[$inst getMaster] getWidth]) / 2}] [lindex $location 1]
            incr joined
            set changed 1
        }
    }
    if {$joined > 0} {
        puts "fence: $joined cells joined"
    }
}

# sign-off's view of a routed stage: every mode of the constraints at the slow, typical and fast corners, each
# corner on the stage's nominal extraction (parasitics/STAGE/LEVEL_typ.spef) as sign-off scales it
set ::timing_modes {func shift}
set ::scene_corners {slow slow typical typ fast fast}

# Sign-off times slow and fast on the kit's nominal extraction with its capacitance alone scaled, by 1.12 and 0.88.
# The corner files that the views and flat timing read scale resistance with capacitance, by 1.11 and 0.89, which
# made the top's clock trunk 0.033 ns faster at fast and its hold at the partition pins 0.03 ns better.
set ::scene_capacitance {slow 1.12 typical 1 fast 0.88}

# On the same parasitics the router's timer still reads an input port's drive up to 2 ps short of sign-off's at
# slow (phy_rx_clk_3 of the partition, 0.046 against 0.048 ns), so an endpoint counts as failing below 0.005 ns
set ::scene_slack_margin 0.005

proc scene_parasitics {name corner suffix} {
    set nominal [file join $::build_dir parasitics $name ${::level}_typ.spef]
    set factor [dict get $::scene_capacitance $corner]
    if {$factor == 1} {
        return $nominal
    }
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    set unit [string first "\n*C_UNIT 1 PF\n" $text]
    if {$unit < 0} {
        error "timing: $nominal holds no capacitance unit of 1 PF to scale"
    }
    set file [file join $::build_dir parasitics $name ${::level}_${suffix}_scene.spef]
    set handle [open $file w]
    puts -nonewline $handle [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT $factor PF\n"]
    close $handle
    return $file
}

proc partition_liberty {suffix} {
    set file [file join [file dirname $::flow_dir] build $::partition_master views ${::partition_master}_$suffix.lib]
    if {![file exists $file]} {
        error "timing: no Liberty of $::partition_master at $file"
    }
    return $file
}

proc load_stage_scenes {name} {
    read_lef [file join $::platform_dir lef sg13g2_tech.lef]
    read_lef [file join $::platform_dir lef sg13g2_stdcell.lef]
    foreach lef [macro_lefs] {
        read_lef $lef
    }
    if {[info exists ::partition_master]} {
        read_lef [partition_lef]
    }
    set libraries {}
    foreach {corner suffix} $::scene_corners {
        set files [list [file join $::platform_dir lib sg13g2_stdcell_[dict get $::corner_cells $corner].lib] \
            {*}[macro_libs [dict get $::corner_macros $corner]]]
        if {[info exists ::partition_master]} {
            lappend files [partition_liberty $suffix]
        }
        foreach file $files {
            read_liberty $file
        }
        dict set libraries $corner $files
    }
    read_db [file join $::build_dir $name.odb]
    foreach {corner suffix} $::scene_corners {
        read_spef -name $corner [scene_parasitics $name $corner $suffix]
    }

    # the scenes come first, because the port delays take their reference pin from the clock arrival in every
    # scene of their mode
    foreach mode $::timing_modes {
        set_mode $mode
    }
    foreach mode $::timing_modes {
        foreach {corner suffix} $::scene_corners {
            define_scene ${mode}_$suffix -mode $mode -liberty [dict get $libraries $corner] -spef $corner
        }
    }
    foreach mode $::timing_modes {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc_strict [flow_env SDC_FILE [file join $::build_dir synth $::level.sdc]] -mode $mode
    }
    source [file join $::platform_dir setRC.tcl]
}

# setup and hold of every scene with their failing endpoints, and the cells' limits; returns the number of
# violations
proc report_scene_timing {file title} {
    set lines [list $title [format "  %-11s %9s %9s %6s %9s %9s %6s %6s %6s %6s" scene setup_wns setup_tns fails \
        hold_wns hold_tns fails slew cap fanout]]
    set violations 0
    set open_ports [hold_open_ports]
    set open_lines {}
    foreach scene [get_scenes] {
        set row [list [$scene name]]
        # the slow corner's window can be met, so only the typical and fast corners' misses are open
        set functional [expr {[$scene name] in {func_typ func_fast}}]
        foreach delay {max min} {
            set worst 1e30
            set total 0.0
            set failing 0
            set open_worst 1e30
            set open_failing 0
            # each group's worst endpoints, enough of them to reach past every open output
            set is_open [expr {$delay eq "min" && $functional}]
            set count [expr {$is_open ? [llength $open_ports] + 1 : 1}]
            foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
                    -endpoint_path_count 1] {
                if {!($is_open && [get_full_name [$path_end pin]] in $open_ports)} {
                    set worst [expr {min($worst, [$path_end slack])}]
                }
            }
            foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::scene_slack_margin] {
                set slack [$path_end slack]
                if {$is_open && [get_full_name [$path_end pin]] in $open_ports} {
                    set open_worst [expr {min($open_worst, $slack)}]
                    incr open_failing
                    continue
                }
                set total [expr {$total + min($slack, 0.0)}]
                incr failing
            }
            lappend row [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing
            incr violations $failing
            if {$open_failing > 0} {
                lappend open_lines [format "  %-11s hold open at %d core outputs, worst %.3f" [$scene name] $open_failing \
                    [expr {$open_worst * 1e9}]]
            }
        }
        foreach limit {max_slew max_capacitance max_fanout} {
            set count [limit_violations $scene $limit]
            lappend row $count
            incr violations $count
        }
        lappend lines [format "  %-11s %9.3f %9.3f %6d %9.3f %9.3f %6d %6d %6d %6d" {*}$row]
    }
    lappend lines {*}$open_lines
    set handle [open $file a]
    foreach line $lines {
        puts $handle $line
        puts $line
    }
    close $handle
    return $violations
}

# Core outputs whose hold the tile cannot meet at the typical and fast corners (settings: hold_open_outputs). The
# nets from each port back to the cell that is not a buffer are held while hold is repaired, so that the repair
# spends no setup margin on them, and their hold misses in functional mode are reported apart.
proc hold_open_ports {} {
    set ports {}
    if {[info exists ::hold_open_outputs]} {
        foreach pattern $::hold_open_outputs {
            foreach port [get_ports -quiet $pattern] {
                if {[get_property $port direction] eq "output"} {
                    lappend ports [get_full_name $port]
                }
            }
        }
        if {[llength $ports] == 0} {
            error "hold_open_outputs matches no output port"
        }
    }
    return $ports
}

proc hold_open_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [hold_open_ports] {
        set net [[$block findBTerm $name] getNet]
        while {$net ne "NULL" && $net ni $nets} {
            lappend nets $net
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1 || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                break
            }
            set net [[lindex $inputs 0] getNet]
        }
    }
    return $nets
}

# open outputs that a delay can still mend at the slow corner, driven from this level's cells, get a delay cell
# ahead of their port buffer
proc pad_open_outputs {buffer scene} {
    set block [ord::get_db_block]
    set pins {}
    set left 0
    set open_ports [hold_open_ports]
    if {[llength $open_ports] == 0} {
        return
    }
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -to [get_ports $open_ports] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max $::scene_slack_margin] {
        set net [[$block findBTerm [get_full_name [$path_end pin]]] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            incr left
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach pin [lsort -unique $pins] {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name eco_port_hold -net_name eco_port_hold
    }
    puts "eco: [llength [lsort -unique $pins]] open outputs padded for hold at $scene, $left driven from a partition left"
}

# hold repair with the open outputs' nets held
proc repair_hold {args} {
    set held {}
    foreach net [hold_open_nets] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_timing -hold {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
}

proc limit_violations {scene limit} {
    with_output_to_variable text {report_check_types -$limit -violators -scenes $scene}
    return [regexp -all -line {\(VIOLATED\)\s*$} $text]
}

# macros, ports and clock-tree cells by name, with their master, place, orientation and status
proc fixed_objects {} {
    set block [ord::get_db_block]
    set objects [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [drives_clock $inst]} {
            dict set objects "cell [$inst getName]" [list [[$inst getMaster] getName] [$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach pin [$bterm getBPins] {
            lappend shapes [$pin getPlacementStatus]
            foreach box [$pin getBoxes] {
                lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set objects "port [$bterm getName]" $shapes
    }
    return $objects
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc check_fixed_objects {before} {
    set after [fixed_objects]
    set faults {}
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $after $name] ne $entry} {
            lappend faults "$name was {$entry}, is {[dict get $after $name]}"
        }
    }
    foreach name [dict keys $after] {
        if {![dict exists $before $name]} {
            lappend faults "$name added"
        }
    }
    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] {
            puts "check: $fault"
        }
        error "check: [llength $faults] macros, ports or clock-tree cells moved or changed"
    }
    puts "check: [dict size $before] macros, ports and clock-tree cells in place and unchanged"
}

# a top port on a partition pin has no wire of the top's own, and a cell on its net would pull one across the
# partition, so repairs leave such nets alone
proc partition_port_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [on_partition_only $net]} {
            lappend nets $net
        }
    }
    return $nets
}

# every cell but the fillers, by name and master
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::filler_cells} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

# only new and resized cells move in legalization, so the others are locked around it
proc legalize_changed_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc report_cell_changes {before} {
    set after [cell_masters]
    set added 0
    set resized 0
    set removed 0
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne $master} {
            incr resized
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    puts "eco: $added cells added, $resized resized, $removed removed"
    return [expr {$added + $resized + $removed}]
}

# hold repair can leave a few endpoints (RSZ-0064); each gets a delay cell in front of its pin, unless its net
# is kept as it is, which the router refuses to buffer (a synchronizer's first stage, a port buffer's net)
proc buffer_hold_leftovers {buffer} {
    set pins {}
    set kept {}
    foreach scene [get_scenes] {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $::scene_slack_margin] {
            set pin [get_full_name [$path_end pin]]
            if {$pin in $pins || $pin in $kept || [get_pins -quiet $pin] eq ""} {
                continue
            }
            set net [[[ord::get_db_block] findITerm $pin] getNet]
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                lappend kept $pin
                continue
            }
            lappend pins $pin
        }
    }
    foreach pin $pins {
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
    }
    puts "eco: [llength $pins] hold endpoints left after repair, each given a $buffer; [llength $kept] on kept nets left as they are"
}
