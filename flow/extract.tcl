source [file join [file dirname [info script]] common.tcl]

# the router's own extraction read hold on the memory inputs 0.5 ns worse than sign-off's, so wires are
# extracted in openroad, as sign-off does, and the router reads the SPEF
set stage [flow_env EXTRACT_STAGE]
read_lef [file join $::platform_dir lef sg13g2_tech.lef]
read_lef [file join $::platform_dir lef sg13g2_stdcell.lef]
foreach lef [macro_lefs] {
    read_lef $lef
}
if {[info exists ::partition_master]} {
    read_lef [partition_lef]
}
read_def [file join $::build_dir $stage.def]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join $::platform_dir IHP_rcx_patterns.rules]
write_spef [file join $::build_dir $stage.spef]
