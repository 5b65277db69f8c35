# openroad, not the router, draws: the DEF carries the layout between them
source [file join [file dirname [info script]] common.tcl]
read_libraries
read_def [flow_env PICTURE_DEF [file join $::build_dir 8_detail_route.def]]
save_image -resolution [flow_env PICTURE_RESOLUTION 0.5] [flow_env PICTURE_FILE [file join $::build_dir $::level.png]]
