# Keybits stage: partition setup

# The stage reads and writes the partition as release 1.3's spare stage does, in its own folder.
set keybits_dir $::env(KEYBITS_DIR)
set ::env(SPARE_LEVEL) lane
set ::env(SPARE_DIR) $keybits_dir
source flow/spare/level.tcl

# nets of the change, one a line in changed_nets.txt, written by the edit
proc read_changed_nets {} {
    global keybits_dir
    set file [open $keybits_dir/changed_nets.txt]
    set names {}
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} {
            lappend names [lindex $line 0]
        }
    }
    close $file
    if {![llength $names]} {
        error "keybits: no changed nets in $keybits_dir/changed_nets.txt"
    }
    return $names
}

# routing layers of a net's wire, lowest first
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL"} {
                    dict set layers [format %03d [$layer getNumber]].[$layer getName] 1
                }
            }
        } else {
            set layer [$shape getTechLayer]
            dict set layers [format %03d [$layer getNumber]].[$layer getName] 1
        }
    }
    set names {}
    foreach key [lsort -dictionary [dict keys $layers]] {
        lappend names [lindex [split $key .] 1]
    }
    return $names
}
