# STRING8 equivalence netlists

# STR8_LEVEL is lane or top. STR8_NETLIST_FROM is a routed .odb of the level or its synthesized .v.
# The top reads the partition's abstract and timing views from the views folder of TOP_BUILD_DIR.
set level $::env(STR8_LEVEL)

# read the level's libraries
if {$level eq "lane"} {
    source flow/lane_setup.tcl
} else {
    source flow/top/settings.tcl
    set design mrtf_top
    read_corner SS
}
set origin $::env(STR8_NETLIST_FROM)
set target $::env(STR8_NETLIST_TO)

# read the layout or the netlist
if {[file extension $origin] eq ".odb"} {
    read_db $origin
} else {
    if {$level eq "lane"} {
        read_physical
    } else {
        read_technology
    }
    read_verilog $origin
    link_design $design
}
set block [ord::get_db_block]

# remove the scan outputs
# They carry no function with scan_en at 0, and the reference is written without them.
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "netlist: removed $removed scan output bits"

# list the cells without logic
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        dict incr physical [$master getName]
    }
}
dict for {name count} $physical {
    puts "netlist: left out $count $name"
}

write_verilog -remove_cells [dict keys $physical] $target
puts "netlist: wrote $target"
