source [file join [file dirname [info script]] common.tcl]
load_stage 3_pdn

# stands in for the partition's own views at the top until the partition is hardened
set folder [file join $::build_dir abstract]
file mkdir $folder
write_abstract_lef -bloat_occupied_layers [file join $folder [[ord::get_db_block] getName].lef]
