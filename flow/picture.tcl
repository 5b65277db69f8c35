# openroad, not the router, draws: the DEF carries the layout between them
source [file join [file dirname [info script]] common.tcl]
read_libraries
read_def [flow_env PICTURE_DEF [file join $::build_dir 12_fill.def]]

# a congestion picture routes the placement again in openroad, with the level's layers and adjustments
set congestion [flow_env PICTURE_CONGESTION 0]
if {$congestion} {
    set_routing_layers -signal $routing_layers
    foreach {layer adjustment} $global_route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -congestion_iterations 3
}

proc draw {} {
    # a placement picture leaves the supply grid out, which would hide the cells
    if {![flow_env PICTURE_SUPPLIES 1]} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
    }
    if {$::congestion} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/*" visible false
        gui::set_heatmap Routing rebuild
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    }
    save_image -resolution [flow_env PICTURE_RESOLUTION 0.5] [flow_env PICTURE_FILE [file join $::build_dir $::level.png]]
}

# display settings need the viewer, which is opened offscreen for the one picture and closed again
gui::show draw false
