# netlist of a placed or routed stage, from its database or DEF
set source $::env(LAYOUT)
set netlist $::env(LAYOUT_NETLIST)

if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $source
}

write_verilog $netlist
