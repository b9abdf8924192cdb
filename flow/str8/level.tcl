# STRING8 ECO level setup

# STR8_LEVEL is lane or top, STR8_DIR the level's ECO folder. The lane reads its libraries with its layout
# setup, and the top reads the partition's ECO views from the views folder of its ECO folder.
set level $::env(STR8_LEVEL)
set eco_dir $::env(STR8_DIR)
file mkdir $eco_dir
set ::clock_tree_built 1

if {$level eq "lane"} {
    set ::env(LANE_BUILD) $eco_dir
    source flow/lane_setup.tcl
    set signal_layers M2-M6
    set clock_layers M4-M6
    set hold_margin 8
} else {
    set ::env(TOP_BUILD_DIR) $eco_dir
    source flow/top/settings.tcl
    set design mrtf_top
    set signal_layers M2-M7
    set clock_layers M4-M7
    set hold_margin 3
}
source flow/eco_procs.tcl
source flow/str8/edit_procs.tcl
source $::env(ROUTER_HOOKS)
source $::env(ECO_HOOKS)
set rules $platform_dir/rcx_patterns.rules
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Read a database of the level with its libraries, parasitic estimates and barred cells.
proc open_level {database} {
    global level barred_cells signal_layers clock_layers
    if {$level eq "lane"} {
        read_db $database
        set_layout_rc
        foreach pattern $barred_cells {
            set cells [get_lib_cells -quiet */$pattern]
            if {[llength $cells]} {
                set_dont_use $cells
            }
        }
    } else {
        read_technology
        read_corners
        read_db $database
        set_parasitics
        bar_cells
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Set the global routing adjustments of the level's routing stage.
proc set_level_routing {} {
    global level
    if {$level eq "top"} {
        set_global_routing_layer_adjustment M2 0.45
        set_global_routing_layer_adjustment M3 0.30
        set_global_routing_layer_adjustment M4-M7 0
        block_strap_columns
    }
}

# Legalize the cells that are new or resized since STATE, with every other cell locked where it is, so
# that only those cells move and none moves further than DISPLACEMENT microns.
proc legalize_changed {state displacement} {
    lassign $state cells
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [$inst isFixed]} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$now eq [dict get $cells $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc save_level {name} {
    global eco_dir
    write_db $eco_dir/$name.odb
    puts "eco: saved $eco_dir/$name.odb"
}

# The registers behind the changed normalizers, by group.
if {$level eq "lane"} {
    set changed_groups {u_keys.out_words}
} else {
    set changed_groups {u_prune.page_min u_prune.page_max u_broadcast.source_data u_pstat.low_type}
}

# Print the worst setup slack at the D pins of each changed group and how many lie under 40 ps.
proc report_changed_endpoints {label} {
    global changed_groups
    foreach group $changed_groups {
        set slacks {}
        dict for {bit inst} [find_register_bits $group] {
            set pin [get_pins "[$inst getName]/D"]
            lappend slacks [get_property $pin slack_max]
        }
        set below [llength [lmap slack $slacks { if {$slack >= 40.0} continue; set slack }]]
        puts [format "eco: %s %s setup %.1f ps worst over %d registers, %d under 40 ps" $label $group \
            [tcl::mathfunc::min {*}$slacks] [llength $slacks] $below]
    }
}
