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

proc draw {} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach inst $::cells {
        gui::highlight_inst [$inst getName] 0
    }
    save_image -resolution [flow_env PICTURE_RESOLUTION 1.3] [flow_env PICTURE_FILE [file join $::build_dir $::level.png]]

    # each side's new cells again, close up and named, where DETAIL names the files' stem
    set detail [flow_env PICTURE_DETAIL ""]
    if {$detail eq ""} {
        return
    }
    set middle [expr {[[[ord::get_db_block] getDieArea] xMax] / 2000.0}]
    foreach side {west east} {
        set area {}
        foreach inst $::cells {
            set box [$inst getBBox]
            set x [expr {[$box xMin] / 1000.0}]
            if {($side eq "west") != ($x < $middle)} {
                continue
            }
            regexp {eco_(raw|rx)_reset_mux_(\d)} [$inst getName] -> kind phy
            add_label -position [list [expr {[$box xMax] / 1000.0 + 1}] [expr {[$box yMax] / 1000.0}]] \
                -anchor "bottom left" -color yellow -size 12 "$kind $phy"
            if {$area eq ""} {
                set area [list $x [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
            }
            lassign $area left bottom right top
            set area [list [expr {min($left, $x)}] [expr {min($bottom, [$box yMin] / 1000.0)}] \
                [expr {max($right, [$box xMax] / 1000.0)}] [expr {max($top, [$box yMax] / 1000.0)}]]
        }
        lassign $area left bottom right top
        save_image -resolution 0.1 -area [list [expr {$left - 10}] [expr {$bottom - 10}] [expr {$right + 25}] \
            [expr {$top + 10}]] ${detail}_$side.png
    }
}

gui::show draw false
