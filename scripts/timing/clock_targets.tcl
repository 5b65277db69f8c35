set ::env(SIGNOFF_MODE) func
set ::flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# latest arrival of the clock's rising edge at its registers, memories aside; clock gates are latches and drop out
proc sink_arrivals {clock} {
    set arrivals {}
    set head "($clock ^) r "
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 4 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            continue
        }
        dict set arrivals [get_full_name $pin] $late
    }
    if {[dict size $arrivals] == 0} {
        error "clock targets: $clock reaches no register"
    }
    return $arrivals
}

set report_file [file join $flat_dir clocks_$corner.rpt]
set report [open $report_file w]
puts $report "clock targets of $top, corner $corner, latest arrival from the clock's port"
set failures {}
set extremes {}

proc judge {section group arrivals insertion_limit skew_limit {window {}}} {
    global report failures
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set misses {}
    if {$insertion_limit ne "" && $high > $insertion_limit} {
        lappend misses "insertion [format %.3f $high] over $insertion_limit"
    }
    if {$skew_limit ne "" && $skew > $skew_limit} {
        lappend misses "skew [format %.3f $skew] over $skew_limit"
    }
    if {$window ne ""} {
        lassign $window centre margin
        if {$low < $centre - $margin || $high > $centre + $margin} {
            lappend misses "arrivals outside $centre +/- $margin"
        }
    }
    set limits [string trim "[expr {$insertion_limit ne "" ? "insertion $insertion_limit" : ""}]\
        [expr {$skew_limit ne "" ? "skew $skew_limit" : ""}] [expr {$window ne "" ? "window [join $window { +/- }]" : ""}]"]
    puts $report [format "%-10s %-22s %6d %7.3f %7.3f %7.3f  %-28s %s" $section $group [dict size $arrivals] \
        $low $high $skew $limits [expr {[llength $misses] ? "MISS" : "met"}]]
    set order [lsort -real -stride 2 -index 1 $arrivals]
    lappend ::extremes "$group first [lindex $order 0], last [lindex $order end-1]"
    foreach miss $misses {
        lappend failures "$group: $miss"
    }
}

proc heading {name} {
    global report
    puts $report "\nsection $name"
    puts $report [format "%-10s %-22s %6s %7s %7s %7s  %-28s %s" section group sinks first last skew limits verdict]
}

puts $report "\nsection annotation"
puts $report "loaded nets without parasitics: [llength $unannotated] (limit $unannotated_limit)"
puts $report "partly annotated nets inside a level: [llength $partial] (limit $unannotated_limit)"
puts $report "nets across a partition edge with no wire at the top: $crossing"
if {[llength $unannotated] > $unannotated_limit} {
    lappend failures "[llength $unannotated] loaded nets without parasitics"
}
if {[llength $partial] > $unannotated_limit} {
    lappend failures "[llength $partial] partly annotated nets inside a level"
}

# core clock over the whole tile
set core [sink_arrivals core_clk]
heading core
judge core "every core sink" $core 5.1 0.7
set top_sinks {}
foreach pin [dict keys $core] {
    if {![regexp {^g_quad\[} $pin]} {
        dict set top_sinks $pin [dict get $core $pin]
    }
}
judge core "top registers" $top_sinks "" ""

# the top's registers by the branch of the core tree that clocks them: behind a bank gate, on the branch
# beside the gates, in the east column, or below some other net
proc clock_branch {pin} {
    for {set depth 0} {$depth < 60} {incr depth} {
        set net [get_nets -of_objects $pin]
        if {$net eq ""} {
            return other
        }
        set name [get_full_name $net]
        if {[regexp {_free(_|$)} $name]} {
            return free
        }
        if {[regexp {^core_(tap|leaf|delay)_east} $name]} {
            return east
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return other
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
            return gated
        }
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {$input eq ""} {
            return other
        }
        set pin $input
    }
    return other
}

heading branches
set branches {}
foreach pin [dict keys $top_sinks] {
    dict lappend branches [clock_branch [get_pins $pin]] $pin [dict get $top_sinks $pin]
}
if {![dict exists $branches gated] || ![dict exists $branches free]} {
    lappend failures "no gated or no free branch found among the top registers"
}
foreach branch [lsort [dict keys $branches]] {
    set arrivals [dict get $branches $branch]
    judge branch $branch $arrivals "" ""
    set sum 0.0
    foreach {pin time} $arrivals {
        set sum [expr {$sum + $time}]
    }
    puts $report [format "branch     %-22s mean %.3f" $branch [expr {$sum / [dict size $arrivals]}]]
}

# core clock inside each partition
heading partitions
foreach quad $quads {
    set name [get_full_name $quad]
    set inside [dict filter $core script {pin time} {string equal -length [string length $name/] $name/ $pin}]
    judge partition $name $inside "" 0.3
}

# core registers on port paths of the tile
set port_inputs [get_ports {rtr_rx_credit* rtr_tx_data* rtr_tx_k* rtr_tx_valid* rtr_tx_event* opn_rsp_*}]
set port_outputs [get_ports {rtr_rx_data* rtr_rx_k* rtr_rx_valid* rtr_rx_event* rtr_rx_backlog* rtr_tx_credit* opn_req_* \
    phy_tx_data* phy_tx_k* phy_tx_valid* phy_enable*}]
set port_cells {}
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] [get_fanin -to $port_outputs -startpoints_only -flat]] {
    set name [get_full_name $pin]
    dict set port_cells [string range $name 0 [expr {[string last / $name] - 1}]] 1
}
set port_sinks [dict filter $core script {pin time} {dict exists $port_cells [string range $pin 0 [expr {[string last / $pin] - 1}]]}]
if {[dict size $port_sinks] == 0} {
    error "clock targets: no core register on a port path"
}
heading ports
if {$corner eq "slow"} {
    judge ports "port registers" $port_sinks "" "" {4.0 0.5}
} else {
    judge ports "port registers" $port_sinks "" ""
}

# recovered clocks from their south pins, through the mux and gate
heading rx
foreach clock [lsort -dictionary [lmap rx [get_clocks rx_clk_*] {get_full_name $rx}]] {
    judge rx $clock [sink_arrivals $clock] 2.7 0.5
}
if {[llength [get_clocks rx_clk_*]] != 16} {
    lappend failures "[llength [get_clocks rx_clk_*]] recovered clocks, 16 expected"
}

# AHB clock
heading hclk
judge hclk hclk [sink_arrivals hclk] 2.7 0.6

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "\nsection extremes"
foreach line $::extremes {
    puts $report $line
}

puts $report "\nsection summary"
puts $report "$corner: $verdict"
foreach failure $failures {
    puts $report "fail: $failure"
}
close $report

puts "clock targets $corner: $verdict"
foreach failure $failures {
    puts "fail: $failure"
}
if {[llength $failures]} {
    exit 1
}
