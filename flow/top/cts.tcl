# Top clock tree

source flow/top/settings.tcl
source $::env(ROUTER_HOOKS)

read_technology
read_corners
read_db $build_dir/7_place.odb
read_flow_constraints
set_parasitics
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# estimate wires
# The tree is routed on M4 to M7 and estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um.
set_wire_rc -signal -layer M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners placed

# take the partitions' clock pins off the register tree
# The partitions are clocked by the trunk below, so the tree builder sees the top's registers alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_net ""
for {set lane 0} {$lane < $lanes} {incr lane} {
    set iterm [[$block findInst u_lane$lane] findITerm clk]
    if {$clock_net eq ""} { set clock_net [$iterm getNet] }
    if {[$iterm getNet] ne $clock_net} { error "u_lane$lane/clk is not on the clock mux's net" }
    $iterm disconnect
}
puts "clock: [$clock_net getName] drives the register tree"

# build the register tree
# The tree is LVT, with a slew aim that keeps the clock pins under 60 ps at TT with room at SS.
# The clock mux is not copied.
build_clock_tree BUFx12f_ASAP7_75t_L \
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 25 55 0
set tree_loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} { lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

# build the partition trunk
# One buffer a node, from the clock mux along the channel between the rows to the die's middle, then split
# twice along that channel. Each last node stands in the channel east of a front partition, at the point
# whose rectilinear distance to that partition's clock pin equals the distance to the clock pin of the back
# partition beside it, and drives both pins. Every pin then sits behind the same five buffers and the same
# wire length.
set trunk_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
proc add_trunk_node {name x y input} {
    global block dbu trunk_buffer
    set inst [odb::dbInst_create $block $trunk_buffer $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}
proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set front_top [expr {[[[$block findInst u_lane0] getBBox] yMax] / double($dbu)}]
set back_low [expr {[[[$block findInst u_lane1] getBBox] yMin] / double($dbu)}]
set middle_y [expr {($front_top + $back_low) / 2.0}]
set leaves {}
for {set pair 0} {$pair < $lanes / 2} {incr pair} {
    lassign [pin_centre [[$block findInst u_lane[expr {2 * $pair}]] findITerm clk]] front_x front_y
    lassign [pin_centre [[$block findInst u_lane[expr {2 * $pair + 1}]] findITerm clk]] back_x back_y
    set x [expr {$front_x + 3.0}]
    set y [expr {($front_x + $front_y + $back_x + $back_y) / 2.0 - $x}]
    lappend leaves [list $x $y]
}
set mux [[$clock_net getFirstOutput] getInst]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
set middle_x [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2.0}]
set net [add_trunk_node clock_trunk_entry [expr {$mux_x + 1.0}] $mux_y $clock_net]
set net [add_trunk_node clock_trunk_run [expr {($mux_x + $middle_x) / 2.0}] $middle_y $net]
set net [add_trunk_node clock_trunk_middle $middle_x $middle_y $net]
for {set half 0} {$half < 2} {incr half} {
    set left [lindex $leaves [expr {2 * $half}]]
    set right [lindex $leaves [expr {2 * $half + 1}]]
    set half_net [add_trunk_node clock_trunk_half$half [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}] $middle_y $net]
    foreach pair [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        lassign [lindex $leaves $pair] x y
        set leaf_net [add_trunk_node clock_trunk_pair$pair $x $y $half_net]
        foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            [[$block findInst u_lane$lane] findITerm clk] connect $leaf_net
        }
        puts [format "clock: trunk node for u_lane%d and u_lane%d at %.2f %.2f" [expr {2 * $pair}] [expr {2 * $pair + 1}] $x $y]
    }
}
detailed_placement

# time with the tree
# The port budgets count from the mean clock arrival, which exists only once the tree is built, and is
# measured on the wires as they stand when the constraints are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
estimate_parasitics -placement
report_corners tree
report_clock_tree

# balance the registers of both levels
# A partition's registers are clocked at its pin's arrival plus the insertion delay of its view, the mean of
# the view's shortest and longest clock tree paths. Small buffers go ahead of the earlier side's root until
# the top's register mean lies within 6 ps of the partitions' register mean at SS, or passes it.
proc lane_register_mean {{scene slow} {corner SS}} {
    global lanes
    set total 0.0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set total [expr {$total + [clock_pin_arrival u_lane$lane/clk $scene]}]
    }
    expr {$total / $lanes + [lane_insertion $corner]}
}
proc top_register_mean {{scene slow}} {
    ::clock_arrival::mean [dict get [::clock_arrival::sinks core_clk] $scene]
}
set balance_cells 0
set gap [expr {[lane_register_mean] - [top_register_mean]}]
set first_sign [expr {$gap > 0}]
puts [format "clock: partition registers %.1f ps, top registers %.1f ps at SS" [lane_register_mean] [top_register_mean]]
while {abs($gap) > 6.0 && ($gap > 0) == $first_sign && $balance_cells < 24} {
    if {$gap > 0} {
        set loads [get_pins $tree_loads]
        set side top
    } else {
        set loads [get_pins clock_trunk_entry/A]
        set side trunk
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name clock_balance_$balance_cells \
        -net_name clock_balance_$balance_cells
    # The new buffer's name carries a number that insert_buffer appends, so it is found as the loads' driver.
    if {$side eq "top"} {
        set load [lindex [get_pins $tree_loads] 0]
        set driver [[[sta::sta_to_db_pin $load] getNet] getFirstOutput]
        set tree_loads [list "[[$driver getInst] getName]/A"]
    }
    incr balance_cells
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {[lane_register_mean] - [top_register_mean]}]
    puts [format "clock: balance buffer %d on the %s side, gap %.1f ps" $balance_cells $side $gap]
}
foreach corner {SS FF} scene {slow fast} {
    puts [format "clock: %s partition registers at %.1f ps (pins plus %.1f ps), top registers at %.1f ps" $corner \
        [lane_register_mean $scene $corner] [lane_insertion $corner] [top_register_mean $scene]]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        puts [format "clock: %s u_lane%d/clk at %.1f ps" $corner $lane [clock_pin_arrival u_lane$lane/clk $scene]]
    }
}

# repair setup at SS, hold at SS and FF
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
report_corners setup_repair
repair_timing -hold -hold_margin 3
report_corners hold_repair
repair_design

# legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners placed
report_scan_apart
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
report_checks -path_delay min -corner slow
report_checks -path_delay min -corner fast
report_design_area

stage_done 9_cts
