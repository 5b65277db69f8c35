# the views were written without the board's drivers, so every port has an ideal edge on both sides
set ::env(SDC_DRIVERS) 0
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set liberty_file [need_file [setting LIBERTY_FILE]]
set report_file [setting COMPARE_REPORT]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "fail: $message"
}

# sampled ports by interface, in every quad where the interface runs through the partitions. The model is of
# func mode, which holds scan_in by case analysis, so scan is sampled on the outputs of the top's and the
# partitions' chains only
set samples {
    {PHY receive}  {phy_rx_data[0] phy_rx_data[150] phy_rx_data[300] phy_rx_data[511] phy_rx_k[63]}
    {PHY transmit} {phy_tx_data[0] phy_tx_data[150] phy_tx_data[300] phy_tx_data[511] phy_tx_valid[15]}
    {router links} {rtr_tx_data[0] rtr_tx_data[511] rtr_tx_valid[9] rtr_rx_credit[4] rtr_rx_data[0] rtr_rx_data[511]
                    rtr_rx_valid[6] rtr_tx_credit[13]}
    {OPEN bus}     {opn_rsp_valid opn_rsp_phy[3] opn_req_valid opn_req_addr[63]}
    AHB            {ahb_hsel ahb_haddr[2] ahb_hwdata[31] ahb_hrdata[0] ahb_hreadyout}
    irq            {irq}
    scan           {scan_out[0] scan_out[4] scan_out[35]}
}

# liberty: templates, and the pins of the cell with their timing groups
proc quoted_rows {text} {
    set rows {}
    foreach {whole row} [regexp -all -inline {"([^"]*)"} $text] {
        lappend rows [lmap value [split $row ,] {string trim $value}]
    }
    return $rows
}

proc read_liberty_cell {path cell_name} {
    set channel [open $path]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel

    set templates [dict create]
    set pins [dict create]
    set stack {}
    set in_cell 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack $group
            switch -- $group {
                lu_table_template { set template [dict create name $name] }
                cell { set in_cell [expr {$name eq $cell_name}] }
                pin { set pin [dict create direction "" arcs {}]; set pin_name $name }
                timing { set arc [dict create related_pin "" timing_type "" early 0 tables {}] }
                default {
                    if {[lindex $stack end-1] eq "timing"} {
                        set table [dict create template $name]
                    }
                }
            }
            continue
        }
        if {$line eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group eq "lu_table_template"} {
                dict set templates [dict get $template name] $template
            } elseif {$group eq "pin" && $in_cell} {
                dict set pins $pin_name $pin
            } elseif {$group eq "timing" && $in_cell} {
                dict lappend pin arcs $arc
            } elseif {[lindex $stack end] eq "timing" && $in_cell} {
                dict set arc tables $group $table
            } elseif {$group eq "cell"} {
                set in_cell 0
            }
            continue
        }
        set group [lindex $stack end]
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> name value]} {
            if {$group eq "lu_table_template"} {
                dict set template $name $value
            } elseif {$group eq "pin" && $in_cell && $name eq "direction"} {
                dict set pin direction $value
            } elseif {$group eq "timing" && $in_cell} {
                if {$name eq "sdf_cond"} {
                    dict set arc early 1
                } elseif {$name in {related_pin timing_type}} {
                    dict set arc $name $value
                }
            }
        } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name arguments]} {
            set rows [quoted_rows $arguments]
            if {$name ne "values"} {
                set rows [lindex $rows 0]
            }
            if {$group eq "lu_table_template"} {
                dict set template $name $rows
            } elseif {[lindex $stack end-1] eq "timing" && $in_cell} {
                dict set table $name $rows
            }
        }
    }
    if {[llength $stack] > 0} {
        error "liberty vs flat: $path ends inside [join $stack /]"
    }
    if {[dict size $pins] == 0} {
        error "liberty vs flat: no cell $cell_name with pins in $path"
    }
    return [list $templates $pins]
}

# linear along each axis, extrapolated from the end segments as an STA does
proc interpolate {axis values x} {
    if {[llength $axis] == 1} {
        return [lindex $values 0]
    }
    set index 0
    while {$index < [llength $axis] - 2 && $x > [lindex $axis $index+1]} {
        incr index
    }
    lassign [lrange $axis $index $index+1] x0 x1
    lassign [lrange $values $index $index+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc table_value {templates table point} {
    set name [dict get $table template]
    set rows [dict get $table values]
    if {$name eq "scalar"} {
        return [lindex $rows 0 0]
    }
    if {![dict exists $templates $name]} {
        error "liberty vs flat: no template $name"
    }
    set template [dict merge [dict get $templates $name] [dict remove $table template values]]
    set axes {}
    foreach number {1 2} {
        if {[dict exists $template variable_$number]} {
            set variable [dict get $template variable_$number]
            if {![dict exists $point $variable]} {
                error "liberty vs flat: no value for $variable in template $name"
            }
            lappend axes [list [dict get $template index_$number] [dict get $point $variable]]
        }
    }
    if {[llength $axes] == 1} {
        lassign [lindex $axes 0] axis x
        return [interpolate $axis [lindex $rows 0] $x]
    }
    lassign $axes first second
    set column [lmap row $rows {interpolate [lindex $second 0] $row [lindex $second 1]}]
    return [interpolate [lindex $first 0] $column [lindex $first 1]]
}

lassign [read_liberty_cell $liberty_file $top] templates liberty_pins

# one figure a port and arc: the worse of the two data edges, as a consumer of the model times it
proc liberty_figure {pin_name timing_type early} {
    global templates liberty_pins output_load
    set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 input_net_transition 0.0 \
        total_output_net_capacitance $output_load]
    foreach arc [dict get $liberty_pins $pin_name arcs] {
        if {[dict get $arc timing_type] ne $timing_type || [dict get $arc early] != $early} {
            continue
        }
        set tables [dict get $arc tables]
        set names [expr {$timing_type eq "rising_edge" ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
        set values {}
        foreach name $names {
            if {![dict exists $tables $name]} {
                error "no $name table"
            }
            lappend values [table_value $templates [dict get $tables $name] $point]
        }
        set worse [expr {$early ? "min" : "max"}]
        return [list [dict get $arc related_pin] [tcl::mathfunc::$worse {*}$values]]
    }
    error "no $timing_type arc"
}

# flat: margins as the model defines them, from an arrival of 0 at the port against the capturing clock at its
# pin, and clock to output as the arrival at the port after the clock's edge at its pin. Uncertainty is taken
# off, since the model carries none.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold 0.0 [all_clocks]

# the board's load, set on both sides
set output_load 0.020
set_load $output_load [all_outputs]

set clock_of_pin {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_pin [get_full_name $source] [get_property $clock name]
    }
}

proc flat_margin {port clock role} {
    set_input_delay 0.0 -clock $clock [get_ports $port]
    set delay [dict get {setup max hold min} $role]
    set margins {}
    foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "no $role path from a $edge at $port to $clock"
        }
        set slack [get_property [lindex $paths 0] slack]
        lappend margins [expr {$role eq "setup" ? [get_property [get_clocks $clock] period] - $slack : -$slack}]
    }
    return [tcl::mathfunc::max {*}$margins]
}

proc flat_clock_to_output {port clock early} {
    with_output_to_variable text {report_arrival -digits 5 [get_ports $port]}
    set number {(-?[0-9.]+)}
    if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]} {
        error "no arrival from $clock in '[string trim $text]'"
    }
    return [expr {$early ? min($rise_early, $fall_early) : max($rise_late, $fall_late)}]
}

set arcs_of {input {setup setup_rising 0 hold hold_rising 0} output {late rising_edge 0 early rising_edge 1}}
set rows {}
foreach {interface ports} $samples {
    foreach port $ports {
        if {[get_ports -quiet $port] eq ""} {
            fail "$interface: no port $port in the flat design"
            continue
        }
        if {![dict exists $liberty_pins $port]} {
            fail "$interface: no pin $port in [file tail $liberty_file]"
            continue
        }
        set direction [dict get $liberty_pins $port direction]
        if {![dict exists $arcs_of $direction]} {
            fail "$interface: $port is of direction '$direction'"
            continue
        }
        foreach {role timing_type early} [dict get $arcs_of $direction] {
            if {[catch {liberty_figure $port $timing_type $early} found]} {
                fail "$interface: $port, $role: $found in [file tail $liberty_file]"
                continue
            }
            lassign $found related_pin liberty_value
            if {![dict exists $clock_of_pin $related_pin]} {
                fail "$interface: $port, $role: no clock at $related_pin in the flat design"
                continue
            }
            set clock [dict get $clock_of_pin $related_pin]
            if {[catch {expr {$direction eq "input" ? [flat_margin $port $clock $role] : [flat_clock_to_output $port $clock $early]}} flat_value]} {
                fail "$interface: $port, $role: $flat_value"
                continue
            }
            lappend rows [list $interface $port $role $clock $liberty_value $flat_value]
        }
    }
}

# the same again with the constraints' derates taken off, to show what the model leaves out
foreach bound {early late} {
    set_timing_derate -$bound -cell_delay -net_delay 1.0
}
set index 0
foreach row $rows {
    lassign $row interface port role clock
    set direction [dict get $liberty_pins $port direction]
    if {[catch {expr {$direction eq "input" ? [flat_margin $port $clock $role] : [flat_clock_to_output $port $clock [expr {$role eq "early"}]]}} plain]} {
        fail "$interface: $port, $role without derates: $plain"
        set plain NaN
    }
    lset rows $index end+1 $plain
    incr index
}

# report
set report [open $report_file w]
puts $report "liberty vs flat of $top, corner $corner, [file tail $liberty_file] against both routed netlists"

puts $report "\nsection liberty"
puts $report "cell $top: [dict size $liberty_pins] pins, [dict size $templates] templates"
puts $report "looked up at ideal port edges (0 ns) and [format %.4f $output_load] pF on outputs"

set formats "%-13s %-18s %-6s %-10s %8s %8s %8s %8s %8s"
proc row_text {row} {
    lassign $row interface port role clock liberty flat plain
    return [format $::formats $interface $port $role $clock [format %.3f $liberty] [format %.3f $flat] \
        [format %+.3f [expr {$liberty - $flat}]] [format %.3f $plain] [format %+.3f [expr {$liberty - $plain}]]]
}
foreach {section direction} {inputs input outputs output} {
    puts $report "\nsection $section"
    puts $report [format $formats interface port arc clock liberty flat diff flat_1.0 diff_1.0]
    foreach row $rows {
        if {[dict get $liberty_pins [lindex $row 1] direction] eq $direction} {
            puts $report [row_text $row]
        }
    }
}

# largest difference of each interface and arc
puts $report "\nsection summary"
set largest {}
foreach row $rows {
    lassign $row interface port role clock liberty flat
    set key [list $interface $role]
    set difference [expr {$liberty - $flat}]
    if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 1])} {
        dict set largest $key [list $port $difference]
    }
}
dict for {key value} $largest {
    puts $report [format "%-13s %-6s largest difference %+.3f ns at %s" {*}$key [lindex $value 1] [lindex $value 0]]
}
puts $report "$corner: [llength $rows] arcs compared, [llength $failures] unread"
foreach failure $failures {
    puts $report "fail: $failure"
}
close $report

puts "liberty vs flat $corner: [llength $rows] arcs compared, [llength $failures] unread"
if {[llength $failures] > 0} {
    exit 1
}
