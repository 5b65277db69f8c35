# openroad, not the router, draws: the DEF carries the layout between them
source [file join [file dirname [info script]] common.tcl]
read_libraries
read_def [flow_env PICTURE_DEF [file join $::build_dir 8_detail_route.def]]

proc draw {} {
    # a placement picture leaves the supply grid out, which would hide the cells
    if {![flow_env PICTURE_SUPPLIES 1]} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    save_image -resolution [flow_env PICTURE_RESOLUTION 0.5] [flow_env PICTURE_FILE [file join $::build_dir $::level.png]]
}

# display settings need the viewer, which is opened offscreen for the one picture and closed again
gui::show draw false
