proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flat timing: $name is not set"
    }
    return $default
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "flat timing: missing or empty $path"
    }
    return $path
}

set flat_dir [setting FLAT_DIR]
set corner [setting FLAT_CORNER slow]
set platform_dir [setting PLATFORM_DIR]
set sram_dir [setting SRAM_DIR]
set sram_masters [setting SRAM_MASTERS]
set partition [setting FLAT_PARTITION praia_quad]
set top [setting FLAT_TOP praia_ll]
file mkdir $flat_dir

# the kit's rules hold one nominal corner, the typical one, so max and min RC are that extraction scaled by 11%
set rc_scale [dict get {slow 1.11 typ 1.0 fast 0.89} $corner]

# extraction of one level at the corner's RC
if {[setting FLAT_STEP timing] eq "extract"} {
    set level [setting FLAT_EXTRACT_LEVEL]
    read_lef [need_file [file join $platform_dir lef sg13g2_tech.lef]]
    read_lef [need_file [file join $platform_dir lef sg13g2_stdcell.lef]]
    foreach master $sram_masters {
        read_lef [need_file [file join $sram_dir lef $master.lef]]
    }
    if {$level ne $partition} {
        read_lef [need_file [setting FLAT_PARTITION_LEF]]
    }
    read_def [need_file [setting FLAT_EXTRACT_DEF]]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [need_file [file join $platform_dir IHP_rcx_patterns.rules]]
    adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
    write_spef [file join $flat_dir ${level}_$corner.spef]
    exit 0
}

# corner libraries; the memories' fast view is characterized at -55 C
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty [need_file [file join $platform_dir lib sg13g2_stdcell_$cell_corner.lib]]
foreach master $sram_masters {
    read_liberty [need_file [file join $sram_dir lib ${master}_$sram_corner.lib]]
}

# routed netlists, the partition's module under the top's four instances
read_verilog [need_file [setting FLAT_PARTITION_NETLIST]]
read_verilog [need_file [setting FLAT_TOP_NETLIST]]
link_design -hier $top

set quads [get_cells -filter "ref_name == $partition" *]
if {[llength $quads] != 4} {
    error "flat timing: [llength $quads] instances of $partition, 4 expected"
}

# parasitics of each level
read_spef [need_file [file join $flat_dir ${top}_$corner.spef]]
foreach quad $quads {
    read_spef -path [get_full_name $quad] [need_file [file join $flat_dir ${partition}_$corner.spef]]
}

# constraints of the top
set mode [setting SIGNOFF_MODE func]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_TOP_SDC]]

# The top's SDC times each partition by its views and so holds none of the partition's own crossings.
# They are set here on the top's clock names, as constraints/praia_quad.sdc sets them, or every Gray pointer
# between a recovered clock and core_clk reads as a hold miss of about 2 ns. The rx multiplexers' test arc is
# cut as there, so that each rx register sees its own clock alone.
if {$mode eq "func"} {
    set rx_muxes [get_cells -hierarchical *u_rx_clock_ctrl?u_clock_mux?u_cell]
    if {[llength $rx_muxes] != 16} {
        error "flat timing: [llength $rx_muxes] rx clock multiplexers, 16 expected"
    }
    set_disable_timing -from A1 -to X $rx_muxes
    set rx_period 6.666
    foreach clock [get_clocks rx_clk_*] {
        set_max_delay $rx_period -ignore_clock_latency -from $clock -to [get_clocks core_clk]
        set_false_path -hold -from $clock -to [get_clocks core_clk]
        set_max_delay $rx_period -ignore_clock_latency -from [get_clocks core_clk] -to $clock
        set_false_path -hold -from [get_clocks core_clk] -to $clock
    }
}

# annotation
# Where a top port lies on a partition pin the top has no wire, so a net that crosses the edge there reads as
# unannotated or partly annotated. Such nets are counted apart, and only nets inside one level are held to the limit.
proc quad_of {name} {
    if {[regexp {^(g_quad\[\d+\]\.u_quad)/} $name -> quad]} {
        return $quad
    }
    return ""
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set partial {}
set crossing 0
set list ""
foreach line [split $annotation \n] {
    if {[string match "Found * unannotated drivers." $line]} {
        set list unannotated
        continue
    }
    if {[string match "Found * partially unannotated drivers." $line]} {
        set list partial
        continue
    }
    set name [string map {\\ ""} [string trim $line]]
    if {$list eq "" || $name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "flat timing: annotation report names $name, which is not in the design"
    }
    set net [get_nets -quiet -of_objects $driver]
    set pins [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    set loads [lsearch -all -inline -not -exact [lmap pin $pins {get_full_name $pin}] $name]
    if {[llength $loads] == 0} {
        continue
    }
    set side [quad_of $name]
    set crosses [expr {$side ne "" && [get_pins -quiet [get_full_name $net]] ne ""}]
    foreach load $loads {
        if {[quad_of $load] ne $side} {
            set crosses 1
        }
    }
    if {$crosses} {
        incr crossing
    } else {
        lappend $list $name
    }
}
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 5]

if {[info exists ::flat_load_only]} {
    return
}

set report_file [file join $flat_dir timing_${mode}_$corner.rpt]
set report [open $report_file w]
puts $report "flat timing of $top, mode $mode, corner $corner"

puts $report "\nsection annotation"
puts $report "loaded nets without parasitics: [llength $unannotated] (limit $unannotated_limit)"
puts $report "partly annotated nets inside a level: [llength $partial] (limit $unannotated_limit)"
puts $report "nets across a partition edge with no wire at the top: $crossing"
foreach name [lrange [concat $unannotated $partial] 0 19] {
    puts $report "  $name"
}

# slack
proc figure {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
        error "flat timing: no figure in '$text'"
    }
    return $value
}

set setup_wns [figure {report_worst_slack -max -digits 3}]
set setup_tns [figure {report_tns -max -digits 3}]
set hold_wns [figure {report_worst_slack -min -digits 3}]
set hold_tns [figure {report_tns -min -digits 3}]

# Core outputs whose hold the top's settings leave open at the typical and fast corners are reported apart, and
# hold is judged on the other endpoints.
set open_ports {}
if {$mode eq "func" && $corner in {typ fast}} {
    set settings [need_file [setting FLAT_TOP_SETTINGS [file normalize [file join [file dirname [info script]] .. .. flow settings $top.tcl]]]]
    set handle [open $settings]
    set text [read $handle]
    close $handle
    if {![regexp {\nset hold_open_outputs \{([^\}]*)\}} $text -> patterns]} {
        error "flat timing: no hold_open_outputs in $settings"
    }
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "output"} {
                lappend open_ports [get_full_name $port]
            }
        }
    }
    if {[llength $open_ports] == 0} {
        error "flat timing: hold_open_outputs matches no output port"
    }
}

# worst slack of the path ends that do not end on an open output, and of those that do
proc split_slack {path_ends open_ports} {
    set worst 1e30
    set open_worst 1e30
    set open_failing 0
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        if {[get_full_name [get_property $path_end endpoint]] in $open_ports} {
            set open_worst [expr {min($open_worst, $slack)}]
            if {$slack < 0} {
                incr open_failing
            }
        } else {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return [list $worst $open_worst $open_failing]
}

set open_summary ""
if {[llength $open_ports] > 0} {
    set count [expr {[llength $open_ports] + 1}]
    lassign [split_slack [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack] $open_ports] worst open_worst open_failing
    set hold_wns [format %.3f $worst]
    set hold_tns 0.0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_full_name [get_property $path_end endpoint]] ni $open_ports} {
            set hold_tns [expr {$hold_tns + [get_property $path_end slack]}]
        }
    }
    set hold_tns [format %.3f $hold_tns]
    set open_summary [format "hold open at %d core outputs, worst %.3f" $open_failing $open_worst]
}

puts $report "\nsection setup"
with_output_to_variable text {report_checks -path_delay max -format end -group_path_count 3 -sort_by_slack}
puts $report $text
puts $report "\nsection hold"
with_output_to_variable text {report_checks -path_delay min -format end -group_path_count 3 -sort_by_slack}
puts $report $text

# paths through a partition's pins
set boundary [get_pins -of_objects $quads]
set boundary_slack {}
foreach {delay label} {max setup min hold} {
    set count [expr {$delay eq "min" ? [llength $open_ports] + 1 : 1}]
    set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "flat timing: no $label path crosses a partition edge"
    }
    set worst [lindex [split_slack $paths [expr {$delay eq "min" ? $open_ports : {}}]] 0]
    dict set boundary_slack $label [format %.3f $worst]
    puts $report "\nsection boundary $label"
    with_output_to_variable text {report_checks -through $boundary -path_delay $delay -format end -group_path_count 5 -sort_by_slack}
    puts $report $text
    with_output_to_variable text {report_checks -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack -fields {slew cap fanout}}
    puts $report [string range $text 0 [expr {[string first "slack (" $text] + 20}]]
}

set failures {}
if {[llength $unannotated] > $unannotated_limit} {
    lappend failures "[llength $unannotated] loaded nets without parasitics"
}
if {[llength $partial] > $unannotated_limit} {
    lappend failures "[llength $partial] partly annotated nets inside a level"
}
foreach {name value} [list setup $setup_wns hold $hold_wns \
        "boundary setup" [dict get $boundary_slack setup] "boundary hold" [dict get $boundary_slack hold]] {
    if {$value < 0} {
        lappend failures "$name slack $value ns"
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $report "\nsection summary"
puts $report [format "%-6s %-5s setup %7.3f tns %9.3f hold %7.3f tns %9.3f boundary setup %7.3f hold %7.3f %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
    [dict get $boundary_slack setup] [dict get $boundary_slack hold] $verdict]
if {$open_summary ne ""} {
    puts $report "open: $open_summary"
}
foreach failure $failures {
    puts $report "fail: $failure"
}
close $report

puts "flat timing $mode $corner: setup $setup_wns (tns $setup_tns), hold $hold_wns (tns $hold_tns),\
    across partitions [dict get $boundary_slack setup] and [dict get $boundary_slack hold]: $verdict"
if {$open_summary ne ""} {
    puts "open: $open_summary"
}
foreach failure $failures {
    puts "fail: $failure"
}
if {[llength $failures]} {
    exit 1
}
