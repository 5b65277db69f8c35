# repair cells on scan data paths: buffers and inverters between a scan source (a scan flop's output, a
# lockup latch or a scan_in port) and the scan data pin or lockup input it feeds
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
read_libraries
set database [flow_env SCAN_COUNT_DB [file join $::build_dir final.odb]]
if {![file exists $database]} {
    puts "scan_repair_count: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

proc is_repeater {master} {
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } else {
            lappend outputs [$mterm getName]
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return 0
    }
    set function [string map {( "" ) "" " " ""} [cell_function $master [lindex $outputs 0]]]
    return [expr {$function in [list [lindex $inputs 0] "![lindex $inputs 0]"]}]
}

proc is_scan_source {inst pin} {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && $pin in {Q Q_N}} {
        return 1
    }
    return [expr {[$master findMTerm GATE_N] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# scan sinks: every connected scan data pin and every lockup's input
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend sinks [$inst findITerm SCD]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        lappend sinks [$inst findITerm D]
    }
}
if {[llength $sinks] == 0} {
    puts "scan_repair_count: no scan data pin in $database"
    exit 1
}

set repeaters [dict create]
set from_ports 0
set failures 0
foreach sink $sinks {
    set net [$sink getNet]
    set path {}
    while {1} {
        if {$net eq "NULL"} {
            puts "FAIL: [[$sink getInst] getName]/[[$sink getMTerm] getName] is unconnected"
            incr failures
            break
        }
        if {[llength [$net getBTerms]] > 0} {
            set port [[lindex [$net getBTerms] 0] getName]
            if {![string match scan_in* $port]} {
                puts "FAIL: [[$sink getInst] getName]/[[$sink getMTerm] getName] is fed from the port $port"
                incr failures
            }
            incr from_ports
            break
        }
        set driver [output_iterm $net]
        if {$driver eq ""} {
            puts "FAIL: [[$sink getInst] getName]/[[$sink getMTerm] getName] has an undriven net [$net getName]"
            incr failures
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_scan_source $inst [[$driver getMTerm] getName]]} {
            break
        }
        if {![is_repeater $master]} {
            puts "FAIL: [[$sink getInst] getName]/[[$sink getMTerm] getName] is driven by [$inst getName] ([$master getName]), no scan source"
            incr failures
            break
        }
        dict set repeaters [$inst getName] [$master getName]
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }] 0]
        set net [$input getNet]
    }
}

set by_master [dict create]
dict for {name master} $repeaters {
    dict incr by_master $master
}
puts "scan_repair_count: $database"
puts "scan data sinks: [llength $sinks], of them fed from scan_in: $from_ports"
dict for {master count} [lsort -stride 2 -index 0 $by_master] {
    puts [format "  %-28s %6d" $master $count]
}
puts "scan repair cells: [dict size $repeaters]"
if {$failures > 0} {
    puts "scan_repair_count: $failures failures"
    exit 1
}
