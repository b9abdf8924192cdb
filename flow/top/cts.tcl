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

# build the tree
# Each partition's clock pin is a sink with the insertion delay of its timing view, so the top's registers are
# balanced to the partitions' registers rather than to their pins. The tree is LVT, with a slew aim that keeps
# the clock pins under 60 ps at TT with room at SS.
# The clock mux is not copied.
build_clock_tree BUFx12f_ASAP7_75t_L \
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 25 55 0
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

# delay the partitions' clocks
# The lane ports have 80 ps between the top's budgets and the partition's for the port buffer and the wire,
# and the back row also needs its repeater. At a latency of 500 to 600 ps the 5% derates take another 45 ps
# from these paths, and repair cannot shorten them, since the port buffer, the repeater and the wire over
# the front partition are all that they hold. Each partition's clock pin is delayed by buffers until its own
# input ports meet with 20 ps to spare, about what sign-off's extraction was seen to take from them beyond
# these estimates. The buffers are small, about 15 ps each, because every ps past that is lost to hold on the
# same ports in shift. The partitions drive no top register, so the later clock only costs their output ports,
# which have over 150 ps, and hold on their inputs and the configuration bus, which the hold repair pads.
proc lane_input_slack {lane} {
    set paths [find_timing_paths -to [get_pins -of_objects [get_cells $lane] -filter "direction == input"] \
        -path_delay max -corner slow -sort_by_slack]
    return [get_property [lindex $paths 0] slack]
}
for {set index 0} {$index < $lanes} {incr index} {
    set lane u_lane$index
    set delay_cells 0
    while {[lane_input_slack $lane] < 20 && $delay_cells < 8} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $lane/clk] -buffer_name ${lane}_clock_delay \
            -net_name ${lane}_clock_delay
        incr delay_cells
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "clock: %s %d delay buffers, inputs %.1f ps" $lane $delay_cells [lane_input_slack $lane]]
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
