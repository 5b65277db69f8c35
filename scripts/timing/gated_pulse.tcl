proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "gated pulse: $name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "gated pulse: missing or empty $path"
    }
    return $path
}

# a property or report value that is not a number stops the session
proc number {value what} {
    if {![string is double -strict $value]} {
        error "gated pulse: cannot read $what from '$value'"
    }
    return $value
}

set flat_dir [setting FLAT_DIR]
set corner [setting FLAT_CORNER slow]
set platform_dir [setting PLATFORM_DIR]
set sram_dir [setting SRAM_DIR]
set partition [setting FLAT_PARTITION praia_quad]
set limit [number [setting GATED_PULSE_LIMIT 45] "the limit"]

# the PHY contract bounds each phase at the pin; the SDC's waveform is the nominal one
set pin_duty [number [setting GATED_PIN_DUTY 48.5] "the least share of either phase at the pin"]

# layout
read_lef [need_file [file join $platform_dir lef sg13g2_tech.lef]]
read_lef [need_file [file join $platform_dir lef sg13g2_stdcell.lef]]
foreach master [setting SRAM_MASTERS] {
    read_lef [need_file [file join $sram_dir lef $master.lef]]
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty [need_file [file join $platform_dir lib sg13g2_stdcell_$cell_corner.lib]]
foreach master [setting SRAM_MASTERS] {
    read_liberty [need_file [file join $sram_dir lib ${master}_$sram_corner.lib]]
}
set def_file [need_file [setting GATED_DEF]]
read_def $def_file
read_spef [need_file [file join $flat_dir ${partition}_$corner.spef]]

# functional constraints with propagated clocks
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need_file [setting GATED_SDC]]

set report_file [file join $flat_dir gated_pulse_$corner.rpt]
set report [open $report_file w]
puts $report "gated recovered clocks of $partition, corner $corner, from $def_file"
set failures {}

# annotation
# The memories' unread A_DOUT bits drive nothing and are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set listing 0
foreach line [split $annotation \n] {
    if {[string match "Found * unannotated drivers." $line] || [string match "Found * partially unannotated drivers." $line]} {
        set listing 1
        continue
    }
    set name [string map {\\ ""} [string trim $line]]
    if {!$listing || $name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "gated pulse: annotation report names $name, which is not in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
set annotation_limit [setting GATED_UNANNOTATED_LIMIT 5]
puts $report "\nsection annotation"
puts $report "loaded nets without full parasitics: [llength $missing] (limit $annotation_limit)"
foreach name [lrange $missing 0 19] {
    puts $report "  $name"
}
if {[llength $missing] > $annotation_limit} {
    lappend failures "[llength $missing] loaded nets without full parasitics"
}

# clock gates, from the library's clock-gating attribute
set gates {}
foreach master [get_lib_cells -quiet -filter "is_clock_gate" */*] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [get_name $master]" *] {
        lappend gates $cell
    }
}
proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "gated pulse: [llength $clocks] clocks at [get_full_name $pin], 1 expected"
    }
    return [get_name [lindex $clocks 0]]
}
proc gate_pin {gate direction} {
    set pins {}
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin direction] eq $direction && ($direction ne "input" || [get_property $pin is_clock])} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != 1} {
        error "gated pulse: [llength $pins] clock ${direction}s on [get_full_name $gate], 1 expected"
    }
    return [lindex $pins 0]
}

puts $report "\nsection gates"
puts $report [format "%-10s %-16s %s" clock cell instance]
set rx_gates {}
foreach gate $gates {
    set clock [clock_of [gate_pin $gate input]]
    puts $report [format "%-10s %-16s %s" $clock [get_property $gate ref_name] [get_full_name $gate]]
    if {[string match rx_clk_* $clock]} {
        dict lappend rx_gates $clock $gate
    }
}
set recovered [lsort -dictionary [lmap clock [get_clocks -quiet rx_clk_*] {get_name $clock}]]
if {[llength $recovered] == 0} {
    error "gated pulse: no recovered clock in the constraints"
}

# Sinks are found by following the gated net through buffers, inverters and further clock gates. Any other
# load that is not a register or memory clock pin cannot be judged and fails the session.
proc gated_sinks {gclk} {
    set sinks {}
    set others {}
    set passed {}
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
                if {[get_property $master is_clock_gate] && [get_property $load is_clock]} {
                    lappend passed $cell
                }
                if {[get_property $master is_buffer] || [get_property $master is_inverter] ||
                    ([get_property $master is_clock_gate] && [get_property $load is_clock])} {
                    foreach pin [get_pins -of_objects $cell] {
                        if {[get_property $pin direction] eq "output"} {
                            lappend next $pin
                        }
                    }
                } elseif {[get_property $load is_register_clock]} {
                    lappend sinks $load
                } else {
                    lappend others [get_full_name $load]
                }
            }
            foreach port [get_ports -quiet -of_objects [get_nets -of_objects $driver]] {
                lappend others [get_full_name $port]
            }
        }
        set front $next
    }
    return [list $sinks $others $passed]
}

# bank gates behind a phy's rx gate pass its pulse on to their banks, whose sinks count as the rx gate's; the rx
# gate is the one gate of its clock that no other gate feeds
set nested {}
dict for {clock members} $rx_gates {
    foreach gate $members {
        foreach cell [lindex [gated_sinks [gate_pin $gate output]] 2] {
            lappend nested [get_full_name $cell]
        }
    }
}
dict for {clock members} $rx_gates {
    set first {}
    foreach gate $members {
        if {[get_full_name $gate] ni $nested} {
            lappend first $gate
        }
    }
    dict set rx_gates $clock $first
    puts $report [format "%-10s %d rx gate, %d bank gates behind it" $clock [llength $first] \
        [expr {[llength $members] - [llength $first]}]]
}
foreach clock $recovered {
    if {![dict exists $rx_gates $clock] || [llength [dict get $rx_gates $clock]] != 1} {
        lappend failures "$clock passes [expr {[dict exists $rx_gates $clock] ? [llength [dict get $rx_gates $clock]] : 0}] clock gates, 1 expected"
    }
}

# Each phase is the early closing edge against the late opening edge at the sink, so the derates count in full
# and no common path is credited back.
proc phases {pin period} {
    set name [get_full_name $pin]
    set rise_early [number [get_property $pin arrival_min_rise] "early rise at $name"]
    set rise_late [number [get_property $pin arrival_max_rise] "late rise at $name"]
    set fall_early [number [get_property $pin arrival_min_fall] "early fall at $name"]
    set fall_late [number [get_property $pin arrival_max_fall] "late fall at $name"]
    set high [expr {fmod(fmod($fall_early - $rise_late, $period) + $period, $period)}]
    set low [expr {fmod(fmod($rise_early - $fall_late, $period) + $period, $period)}]
    return [list $high $low $rise_early $rise_late $fall_early $fall_late]
}

puts $report "\nsection sinks"
puts $report [format "phases at each sink less the pin's worst case: either phase at least %.1f%% at the pin" $pin_duty]
puts $report [format "%-10s %7s %7s %7s %7s %7s %7s  %s" clock high% low% rise_e rise_l fall_e fall_l sink]
set worst {}
set total 0
foreach clock $recovered {
    if {![dict exists $rx_gates $clock]} {
        continue
    }
    set period [number [get_property [get_clocks $clock] period] "period of $clock"]
    set waveform [[get_clocks $clock] waveform]
    set pin_high [expr {100.0 * ([lindex $waveform 1] - [lindex $waveform 0]) / [[get_clocks $clock] period]}]
    foreach gate [dict get $rx_gates $clock] {
        lassign [gated_sinks [gate_pin $gate output]] loads others
        foreach other $others {
            lappend failures "$clock reaches $other, which is no register or memory clock pin"
        }

        # a sink that the clock does not reach, or that another clock reaches too, is counted and left out
        set sinks {}
        foreach load $loads {
            if {[lmap other [get_property $load clocks] {get_name $other}] eq [list $clock]} {
                lappend sinks $load
            }
        }
        set strays [expr {[llength $loads] - [llength $sinks]}]
        if {$strays} {
            lappend failures "$strays clock pins behind [get_full_name $gate] are not on $clock alone"
        }
        set memories 0
        set row [dict create clock $clock gate [get_full_name $gate] pin_high $pin_high sinks [llength $sinks] \
            high 100.0 high_sink "" low 100.0 low_sink ""]
        foreach sink $sinks {
            set name [get_full_name $sink]
            if {[get_property [get_property [get_cells -of_objects $sink] liberty_cell] is_memory]} {
                incr memories
            }
            lassign [phases $sink $period] high low rise_early rise_late fall_early fall_late
            set high [expr {100.0 * $high / $period - ($pin_high - $pin_duty)}]
            set low [expr {100.0 * $low / $period - (100.0 - $pin_high - $pin_duty)}]
            puts $report [format "%-10s %7.2f %7.2f %7.3f %7.3f %7.3f %7.3f  %s" \
                $clock $high $low $rise_early $rise_late $fall_early $fall_late $name]
            if {$high < [dict get $row high]} {
                dict set row high $high
                dict set row high_sink $name
            }
            if {$low < [dict get $row low]} {
                dict set row low $low
                dict set row low_sink $name
            }
        }
        dict set row memories $memories
        set ungated 0
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            if {$clock in [lmap other [get_property $pin clocks] {get_name $other}] && $pin ni $sinks} {
                incr ungated
            }
        }
        dict set row ungated $ungated
        lappend worst $row
        incr total [llength $sinks]
        if {[llength $sinks] == 0} {
            lappend failures "$clock reaches no sink behind [get_full_name $gate]"
        } elseif {$memories == 0} {
            lappend failures "$clock reaches no memory clock pin behind [get_full_name $gate]"
        }
    }
}

puts $report "\nsection worst"
puts $report [format "%-10s %6s %8s %8s %6s %7s %7s  %s" clock sinks memories ungated pin% high% low% "shortest high, shortest low"]
foreach row $worst {
    dict with row {}
    if {$sinks == 0} {
        puts $report [format "%-10s %6d %8d %8d %6.1f %7s %7s" $clock $sinks $memories $ungated $pin_high - -]
        continue
    }
    puts $report [format "%-10s %6d %8d %8d %6.1f %7.2f %7.2f  %s, %s" \
        $clock $sinks $memories $ungated $pin_high $high $low $high_sink $low_sink]
    foreach {phase value} [list high $high low $low] {
        if {$value < $limit} {
            lappend failures "$clock shortest $phase phase [format %.2f $value]% under $limit%"
        }
    }
}

# where each clock's shortest phases are lost: the phase at each point on the way from the pin to the sink, and
# each stage's share, for the sinks of the shortest high and the shortest low phase. The stages are the pin's
# own tree up to the recovered-clock multiplexer, the multiplexer, the rx gate, the tree behind it up to a bank
# gate, the bank gate and the bank's own tree (the last two empty for a sink that no bank gate feeds); a tree
# counts its buffers and inverters, since a buffer narrows the high phase by its rising edge being slower
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "output"} {
            return $load
        }
    }
    return [lindex [get_ports -quiet -of_objects $net] 0]
}
proc clock_input {cell clock} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" &&
            $clock in [lmap other [get_property $pin clocks] {get_name $other}]} {
            return $pin
        }
    }
    error "gated pulse: no input of [get_full_name $cell] carries $clock"
}
# a phase share at a pin or port, less the pin's worst case, as at the sinks
proc phase_at {pin period phase pin_high pin_duty} {
    lassign [phases $pin $period] high low
    if {$phase eq "high"} {
        return [expr {100.0 * $high / $period - ($pin_high - $pin_duty)}]
    }
    return [expr {100.0 * $low / $period - (100.0 - $pin_high - $pin_duty)}]
}
# walks from a sink back to the clock's port: the points {name value} and the cells of the two trees
proc stage_points {sink clock rx_gate period phase pin_high pin_duty} {
    set points [list sink [phase_at $sink $period $phase $pin_high $pin_duty]]
    set trees {tree {} bank_tree {}}
    set part bank_tree
    set pin $sink
    set bank ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $pin]
        if {$driver eq ""} {
            error "gated pulse: the clock path of [get_full_name $sink] ends at [get_full_name $pin]"
        }
        set cell [get_cells -of_objects $driver]
        if {[get_full_name $cell] eq [get_full_name $rx_gate]} {
            break
        }
        set master [get_property $cell liberty_cell]
        if {[get_property $master is_clock_gate]} {
            if {$bank ne ""} {
                error "gated pulse: two bank gates ahead of [get_full_name $sink]"
            }
            set bank $cell
            lappend points bank_out [phase_at $driver $period $phase $pin_high $pin_duty]
            set pin [gate_pin $cell input]
            lappend points bank_in [phase_at $pin $period $phase $pin_high $pin_duty]
            set part tree
            continue
        }
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
            error "gated pulse: [get_full_name $cell] on the clock path of [get_full_name $sink] is no buffer, inverter or gate"
        }
        dict lappend trees $part [get_property $master is_inverter]
        set pin [clock_input $cell $clock]
    }
    if {$bank eq ""} {
        dict set trees tree [dict get $trees bank_tree]
        dict set trees bank_tree {}
    }
    lappend points gate_out [phase_at [gate_pin $rx_gate output] $period $phase $pin_high $pin_duty]
    set gate_in [gate_pin $rx_gate input]
    lappend points gate_in [phase_at $gate_in $period $phase $pin_high $pin_duty]
    set mux_out [driver_of $gate_in]
    set mux [get_cells -quiet -of_objects $mux_out]
    if {$mux eq "" || ![string match *mux* [get_property $mux ref_name]]} {
        error "gated pulse: [get_full_name $rx_gate] is fed by no recovered-clock multiplexer"
    }
    lappend points mux_out [phase_at $mux_out $period $phase $pin_high $pin_duty]
    lappend points mux_in [phase_at [clock_input $mux $clock] $period $phase $pin_high $pin_duty]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    lappend points pin [phase_at $source $period $phase $pin_high $pin_duty]
    return [list [dict create {*}$points] $trees $bank]
}
proc tree_cells {flags} {
    set inverters [llength [lsearch -all $flags 1]]
    return "[expr {[llength $flags] - $inverters}]b/${inverters}i"
}

puts $report "\nsection stages"
puts $report "phase at the pin, each stage's change and the phase at the sink, in % of the period; the trees give their"
puts $report "buffers (b) and inverters (i)"
puts $report [format "%-10s %-5s %6s %7s %7s %7s %7s %7s %7s %6s %7s %7s  %s" clock phase pin input mux gate tree bank \
    bank_tree sink cells bank_cells name]
foreach row $worst {
    dict with row {}
    if {$sinks == 0} {
        continue
    }
    set period [number [get_property [get_clocks $clock] period] "period of $clock"]
    foreach phase {high low} sink_name [list $high_sink $low_sink] {
        lassign [stage_points [get_pins $sink_name] $clock [get_cells $gate] $period $phase $pin_high $pin_duty] \
            points trees bank
        dict with points {}
        if {$bank eq ""} {
            set tree_change [expr {$sink - $gate_out}]
            set bank_change 0.0
            set bank_tree_change 0.0
        } else {
            set tree_change [expr {$bank_in - $gate_out}]
            set bank_change [expr {$bank_out - $bank_in}]
            set bank_tree_change [expr {$sink - $bank_out}]
        }
        puts $report [format "%-10s %-5s %6.2f %+7.2f %+7.2f %+7.2f %+7.2f %+7.2f %+7.2f %6.2f %7s %7s  %s" $clock $phase \
            $pin [expr {$mux_in - $pin}] [expr {$mux_out - $mux_in}] [expr {$gate_out - $mux_out}] $tree_change \
            $bank_change $bank_tree_change $sink [tree_cells [dict get $trees tree]] [tree_cells [dict get $trees bank_tree]] \
            $sink_name]
    }
}

# gating checks at every gate's enable
puts $report "\nsection gating"
puts $report [format "%-10s %8s %8s  %s" clock setup hold enable]
set gating {setup {} hold {}}
foreach gate $gates {
    set clock [clock_of [gate_pin $gate input]]
    set inputs [lmap pin [get_pins -of_objects $gate] {
        expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? $pin : [continue]}
    }]
    set slacks {}
    set enable ""
    foreach {delay label} {max setup min hold} {
        set paths [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            lappend failures "no $label gating check at [get_full_name $gate]"
            lappend slacks -
            continue
        }
        set path [lindex $paths 0]
        set enable [get_full_name [get_property $path endpoint]]
        set slack [number [get_property $path slack] "$label gating slack at [get_full_name $gate]"]
        lappend slacks [format %.3f $slack]
        dict lappend gating $label $slack
        if {$slack < 0} {
            lappend failures "$label gating slack [format %.3f $slack] ns at $enable"
        }
    }
    puts $report [format "%-10s %8s %8s  %s" $clock {*}$slacks $enable]
}
if {[llength $gates] == 0} {
    lappend failures "no clock gate in $partition"
}

# worst of each figure, a dash where none was measured
proc least {values digits} {
    if {[llength $values] == 0} {
        return -
    }
    return [format %.${digits}f [tcl::mathfunc::min {*}$values]]
}
set measured [lmap row $worst {expr {[dict get $row sinks] ? $row : [continue]}}]
set high_worst [least [lmap row $measured {dict get $row high}] 2]
set low_worst [least [lmap row $measured {dict get $row low}] 2]
if {$total == 0} {
    lappend failures "no gated sink found"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set summary [format "%s: sinks %d, shortest high %s%%, shortest low %s%% (limit %s%%), gates %d, gating setup %s hold %s ns: %s" \
    $corner $total $high_worst $low_worst $limit [llength $gates] \
    [least [dict get $gating setup] 3] [least [dict get $gating hold] 3] $verdict]
puts $report "\nsection summary"
puts $report $summary
foreach failure $failures {
    puts $report "fail: $failure"
}
close $report

puts "gated pulse $summary"
foreach failure [lrange $failures 0 19] {
    puts "fail: $failure"
}
if {[llength $failures]} {
    exit 1
}
