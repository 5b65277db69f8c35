source [file join [file dirname [info script]] common.tcl]

set view [flow_env VIEW liberty]
set ::view_stage [flow_env VIEW_STAGE 13_eco]
set folder [file join $::build_dir views]
file mkdir $folder

# the level above drives the pins itself, so the views come from constraints without the board's drivers
set ::env(SDC_DRIVERS) 0
set ::clock_tree_built 1

# one corner a session: with several loaded, every view gets the slow corner's clock to output
proc load_timing {corner} {
    read_corner_libraries [list $corner]
    # a hardened partition is timed by its own view of the same corner; without it the model has no arc
    # through a partition pin
    if {[info exists ::partition_master]} {
        set partition_liberty [flow_env PARTITION_LIBERTY]
        if {$partition_liberty eq ""} {
            error "views: no Liberty of $::partition_master for the $corner corner"
        }
        read_liberty -corner $corner $partition_liberty
    }
    read_db [file join $::build_dir $::view_stage.odb]
    read_constraints

    # wires at the corner's own RC, as flat timing reads them; the nominal extraction made the slow view's
    # clock to output up to 0.24 ns early
    set suffix [dict get {slow slow typical typ fast fast} $corner]
    read_spef [file join $::build_dir views ${::level}_$suffix.spef]
}

switch $view {
    liberty {
        set corner [flow_env VIEW_CORNER slow]
        set suffix [dict get {slow slow typical typ fast fast} $corner]
        # the model is of functional operation
        set ::env(SIGNOFF_MODE) func
        load_timing $corner
        write_timing_model -library_name ${::level}_$suffix -cell_name $::level [file join $folder ${::level}_$suffix.lib]
    }
    constraints {
        # the mode is fixed and the clocks propagated; reference pins are resolved against the slow corner
        set mode [flow_env SIGNOFF_MODE func]
        load_timing slow
        write_sdc -no_timestamp [file join $folder ${::level}_$mode.sdc]
    }
    abstract {
        read_corner_libraries slow
        read_db [file join $::build_dir $::view_stage.odb]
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
        # shapes grow only a little to merge, or the wires beside the street close it over the pins
        write_abstract_lef -bloat_factor [flow_env ABSTRACT_BLOAT 2] [file join $folder $::level.lef]
    }
    netlist {
        read_corner_libraries slow
        read_db [file join $::build_dir $::view_stage.odb]
        write_verilog -remove_cells $filler_cells [file join $folder $::level.v]
    }
    default {
        error "views: no view $view"
    }
}
