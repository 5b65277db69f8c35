source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# the swap is done here, ahead of the grid, because the tool's own scan replacement crashes once a grid exists
set block [ord::get_db_block]

proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

proc drive_suffix {name} {
    regexp {(_[0-9]+)$} $name -> suffix
    return [expr {[info exists suffix] ? $suffix : ""}]
}

# scan twins from the library: the plain flop's pins plus SCD and SCE, with the same output functions
set library_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE"} {
            lappend library_masters $master
        }
    }
}
set twin [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $twin $name]} {
        continue
    }
    set pins [signal_pins $master]
    if {"CLK" ni $pins || "D" ni $pins || "SCE" in $pins} {
        continue
    }
    set wanted [lsort [concat $pins SCD SCE]]
    set found ""
    foreach candidate $library_masters {
        if {[signal_pins $candidate] ne $wanted} {
            continue
        }
        set same 1
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [cell_function $master [$mterm getName]] ne [cell_function $candidate [$mterm getName]]} {
                set same 0
            }
        }
        if {!$same} {
            continue
        }
        if {$found eq "" || [drive_suffix [$candidate getName]] eq [drive_suffix $name]} {
            set found $candidate
        }
    }
    if {$found eq ""} {
        error "no scan twin for $name"
    }
    dict set twin $name $found
    puts "scan twin: $name -> [$found getName]"
}

# scan enable, and a placeholder for scan data until the chains are stitched on the placement
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set placeholder_tie [odb::dbInst_create $block $tie_low scan_data_placeholder_tie]
set placeholder [odb::dbNet_create $block scan_data_placeholder]
[$placeholder_tie findITerm L_LO] connect $placeholder

# a new instance takes each flop's name and nets, since the masters differ in their pins
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin $master_name]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [dict get $twin $master_name] $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $placeholder
    incr swapped
}
puts "scan swap: $swapped flops"

# timing-driven placement would otherwise buffer the placeholder, and stitching would find the buffers on it
$placeholder setDoNotTouch 1
$placeholder_tie setDoNotTouch 1

save_stage 2_scan_swap
