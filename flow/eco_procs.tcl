# ECO procs of both levels

# Return the masters that the kit bans, one a line in its list.
proc read_banned {kit} {
    set source [open $kit/banned_cells.txt]
    set names [split [string trim [read $source]] "\n"]
    close $source
    if {![llength $names]} {
        error "eco: $kit/banned_cells.txt lists no master"
    }
    return $names
}

# Return {master {instances}} of the banned instances of the block.
proc find_banned {banned} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $banned} {
            dict lappend found $master $inst
        }
    }
    return $found
}

proc report_banned {label found} {
    set total 0
    dict for {master insts} $found {
        puts [format "eco: %s banned %s %d" $label $master [llength $insts]]
        incr total [llength $insts]
    }
    puts "eco: $label banned instances $total"
    return $total
}

# Return the allowed cell that takes a banned master's place: an xp33 cell's next drive up at the same
# threshold, or an SLVT flop's or latch's LVT twin.
proc allowed_twin {master} {
    set names {}
    if {[regexp {^(.*)xp33(_ASAP7_75t_(L|R|SL))$} $master -> base suffix]} {
        foreach drive {xp5 xp67 x1} {
            lappend names $base$drive$suffix
        }
    } elseif {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
        lappend names ${base}_ASAP7_75t_L
    }
    foreach name $names {
        set cells [get_lib_cells -quiet */$name]
        if {[llength $cells]} {
            return [lindex $cells 0]
        }
    }
    return ""
}

# Swap every banned instance for its allowed twin, which has the same pins, and stop on one that has none.
proc replace_banned {found} {
    dict for {master insts} $found {
        set twin [allowed_twin $master]
        if {$twin eq ""} {
            error "eco: no allowed cell takes the place of $master"
        }
        foreach inst $insts {
            if {![replace_cell [$inst getName] $twin]} {
                error "eco: [$inst getName] could not become [get_name $twin]"
            }
        }
        puts [format "eco: replaced %d %s by %s" [llength $insts] $master [get_name $twin]]
    }
}

# Return the master and place of every cell but the fillers, and the wire of every net.
proc layout_state {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set wires [$net getName] [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list $cells $wires]
}

# Return the die, the pins and the placed blocks, which the ECO must leave as they are.
proc frozen_state {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set state [list [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend state [list pin [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend state [list block [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return $state
}

proc check_frozen {before} {
    set after [frozen_state]
    if {$after ne $before} {
        set changed [llength [lmap item $after { if {$item in $before} continue; set item }]]
        error "eco: $changed items of the outline, pins or blocks changed"
    }
    puts "eco: outline, [llength [lsearch -all -index 0 $after pin]] pin shapes and [llength [lsearch -all -index 0 $after block]] blocks unchanged"
}

# Print the cells added, removed, resized and moved, and the nets routed anew, between two states.
proc report_changes {label before after} {
    lassign $before cells_before wires_before
    lassign $after cells_after wires_after
    set added 0
    set resized 0
    set moved 0
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $old 0] ne [lindex $state 0]} { incr resized }
        if {[lrange $old 1 end] ne [lrange $state 1 end]} { incr moved }
    }
    set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
    set rerouted 0
    set new_nets 0
    dict for {name wire} $wires_after {
        if {![dict exists $wires_before $name]} {
            incr new_nets
        } elseif {[dict get $wires_before $name] ne $wire} {
            incr rerouted
        }
    }
    puts "eco: $label cells added $added, removed $removed, resized $resized, moved $moved"
    puts "eco: $label nets rerouted $rerouted, new nets routed $new_nets"
}

# Read the func and shift constraints as two modes, each timed at the slow and the fast corner, so that a
# repair in one mode sees what it costs the other. The func scenes are the session's corners slow and fast,
# and shift gets two scenes of the same libraries. A scene exists before its constraints are read, because
# the port budgets take the mean clock arrival of the scenes of their mode.
proc read_modes {design sdc_dir} {
    set slow {}
    set fast {}
    foreach lib [get_libs *] {
        set name [get_name $lib]
        if {[regexp {_FF(_|$)|_fast$} $name]} {
            lappend fast $name
        } else {
            lappend slow $name
        }
    }
    set_mode func
    read_sdc $sdc_dir/${design}_func.sdc
    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow
    define_scene shift_fast -mode shift -liberty $fast
    read_sdc $sdc_dir/${design}_shift.sdc
    set_mode func
}

proc report_scenes {label} {
    foreach {scene mode corner} {slow func slow fast func fast shift_slow shift slow shift_fast shift fast} {
        puts [format "eco: %s %s %s setup %.1f ps, hold %.1f ps" $label $mode $corner \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    puts [format "eco: %s slew, capacitance and fanout violations %d, %d, %d" $label [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Return the worst setup slack of both modes at the slow corner.
proc worst_setup {} {
    expr {min([worst_slack -max -scene slow], [worst_slack -max -scene shift_slow])}
}

# Return the least of setup slack less its margin and hold slack less its margin over every scene.
proc shortfall {setup_margin hold_margin} {
    set worst {}
    foreach scene {slow fast shift_slow shift_fast} {
        lappend worst [expr {[worst_slack -max -scene $scene] - $setup_margin}] \
            [expr {[worst_slack -min -scene $scene] - $hold_margin}]
    }
    return [tcl::mathfunc::min {*}$worst]
}

# Repair on the present parasitics in both modes at once, place and route what changed, and extract.
proc eco_round {round setup_margin hold_margin report_dir time_limit rules} {
    global_route -start_incremental
    repair_design
    repair_in_place $setup_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion_$round.rpt
    route_in_detail $report_dir/eco_route_drc_$round.rpt $time_limit
    extract_for_timing $rules
    report_scenes "round $round"
}

# Run rounds until every scene meets its margins, a round gains under 0.1 ps, or the rounds run out. The first
# round repairs on the extracted wires of the routed layout, and each later one on those of the round before.
proc eco_rounds {rounds setup_margin hold_margin report_dir time_limit rules} {
    set short [shortfall $setup_margin $hold_margin]
    for {set round 1} {$round <= $rounds && $short < 0} {incr round} {
        eco_round $round $setup_margin $hold_margin $report_dir $time_limit $rules
        set last $short
        set short [shortfall $setup_margin $hold_margin]
        puts [format "eco: round %d short of the margins by %.1f ps" $round [expr {max(0.0, -$short)}]]
        if {$short < $last + 0.1} break
    }
}
