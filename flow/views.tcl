source [file join [file dirname [info script]] common.tcl]

# one corner a session: with several loaded, every view gets the slow corner's clock to output
set corner [flow_env VIEW_CORNER slow]
set suffix [dict get {slow slow typical typ fast fast} $corner]
set folder [file join $::build_dir views]
file mkdir $folder

# the top drives the pins itself, so the views come from constraints without the board's drivers
set ::env(SDC_DRIVERS) 0
set ::clock_tree_built 1
load_stage_corners 12_fill [list $corner]
read_stage_parasitics 11_route_repair

write_timing_model -library_name ${::level}_$suffix -cell_name $::level [file join $folder ${::level}_$suffix.lib]

if {$corner eq "slow"} {
    # the street's Metal5 belongs to the top; its obstruction only kept this level's router out
    if {[llength $street_pins] > 0} {
        lassign [street_box] left bottom right top
        foreach obstruction [[ord::get_db_block] getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "Metal5" && [$box yMin] >= [dbu $bottom] && [$box yMax] <= [dbu $top]} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }
    write_abstract_lef [file join $folder $::level.lef]
    write_verilog -remove_cells $filler_cells [file join $folder $::level.v]
    write_sdc -no_timestamp [file join $folder $::level.sdc]
}
