# settings come from the environment, or from "NAME=value" words on the command line
foreach word $argv {
    if {[regexp {^([A-Z_]+)=(.*)$} $word -> name value]} {
        set ::env($name) $value
    }
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq "" && $name ni {SDC_FILE LEF_FILES DEFINES DONT_USE_CELLS INCLUDE_DIRS BLACKBOXES TIE_HIGH TIE_LOW}} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

# a file list may be given as names or as one .f file
proc expand_files {words} {
    set files {}
    foreach word $words {
        if {[string match *.f $word]} {
            set handle [open $word]
            foreach line [split [read $handle] \n] {
                set line [string trim $line]
                if {$line ne "" && ![string match //* $line] && ![string match #* $line]} {
                    lappend files $line
                }
            }
            close $handle
        } else {
            lappend files $word
        }
    }
    return $files
}

set_thread_count [setting THREADS 4]

# libraries: cells first, macros last, since the first file sets the units
foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
set tie_high [setting TIE_HIGH]
set tie_low [setting TIE_LOW]
if {$tie_high ne "" && $tie_low ne ""} {
    set_tie_cells -high $tie_high -low $tie_low
}
set dont_use [setting DONT_USE_CELLS]
if {$dont_use ne ""} {
    set_dont_use -quiet $dont_use
}

# without the technology LEF the wire load model of the library is taken, which overstates large blocks
foreach lef [setting LEF_FILES] {
    read_lef $lef
}

# registers stay as written, in their own polarity, so that the RTL check and equivalence can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options [list -top [setting TOP]]
foreach define [setting DEFINES] {
    lappend rtl_options -define $define
}
foreach folder [setting INCLUDE_DIRS] {
    lappend rtl_options -include $folder
}
foreach module [setting BLACKBOXES] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}[expand_files [setting RTL_FILES]]
link_design [setting TOP]

set sdc [setting SDC_FILE]
if {$sdc ne ""} {
    read_sdc -read_dir [setting SDC_DIR [file dirname $sdc]] $sdc
}

synthesize

report_results
report_cell_usage

set netlist [setting NETLIST]
file mkdir [file dirname $netlist]
write_netlist $netlist
