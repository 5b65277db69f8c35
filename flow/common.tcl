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
    }
    source [file join $::platform_dir setRC.tcl]
}

proc load_stage {name} {
    read_libraries
    read_db [file join $::build_dir $name.odb]
    read_constraints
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
