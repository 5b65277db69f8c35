# openroad, not the router, draws: the DEF carries the layout between them
source [file join [file dirname [info script]] common.tcl]
read_libraries
read_def [flow_env PICTURE_DEF [file join $::build_dir 14_func_eco.def]]

# the new cells, found by name
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_*_reset_mux_* [$inst getName]]} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    error "picture: no ECO cell in the layout"
}

# each side's new cells and the box around them
proc side_cells {} {
    set middle [expr {[[[ord::get_db_block] getDieArea] xMax] / 2000.0}]
    set sides [dict create]
    foreach inst $::cells {
        set box [$inst getBBox]
        set side [expr {[$box xMin] / 1000.0 < $middle ? "west" : "east"}]
        dict lappend sides $side $inst
    }
    return $sides
}

proc cells_area {cells} {
    set left 1e30
    set bottom 1e30
    set right -1e30
    set top -1e30
    foreach inst $cells {
        set box [$inst getBBox]
        set left [expr {min($left, [$box xMin] / 1000.0)}]
        set bottom [expr {min($bottom, [$box yMin] / 1000.0)}]
        set right [expr {max($right, [$box xMax] / 1000.0)}]
        set top [expr {max($top, [$box yMax] / 1000.0)}]
    }
    return [list $left $bottom $right $top]
}

proc draw {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach inst $::cells {
        gui::highlight_inst [$inst getName] 0
    }
    set sides [side_cells]

    # the cells are a few pixels across the whole level, so each side's group is named beside it
    dict for {side cells} $sides {
        lassign [cells_area $cells] left bottom right top
        add_label -position [list [expr {$right + 15}] [expr {$top + 15}]] -anchor "bottom left" -color yellow \
            -size 20 "[llength $cells] reset muxes"
    }
    save_image -resolution [flow_env PICTURE_RESOLUTION 1.3] [flow_env PICTURE_FILE [file join $::build_dir $::level.png]]
    gui::clear_labels

    # each side close up, each cell named, where DETAIL names the files' stem
    set detail [flow_env PICTURE_DETAIL ""]
    if {$detail eq ""} {
        return
    }
    dict for {side cells} $sides {
        foreach inst $cells {
            set box [$inst getBBox]
            regexp {eco_(raw|rx)_reset_mux_(\d)} [$inst getName] -> kind phy
            add_label -position [list [expr {[$box xMax] / 1000.0 + 1}] [expr {[$box yMax] / 1000.0}]] \
                -anchor "bottom left" -color yellow -size 12 "$kind $phy"
        }
        lassign [cells_area $cells] left bottom right top
        save_image -resolution 0.1 -area [list [expr {$left - 10}] [expr {$bottom - 10}] [expr {$right + 25}] \
            [expr {$top + 10}]] ${detail}_$side.png
    }
}

gui::show draw false
