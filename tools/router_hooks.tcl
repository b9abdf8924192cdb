# Router hooks of the back end
# The layout scripts of both levels call these procs for the steps that use the router's own commands
# and options, so that another router needs only its own copy of this file.

# build the clock tree with bounded skew and a slew aim
proc build_clock_tree {root buffers max_skew max_slew {copy_gates 1}} {
    set options [list -root_buf $root -buf_list $buffers -max_skew $max_skew -max_slew $max_slew]
    if {!$copy_gates} {
        lappend options -no_gate_clones
    }
    clock_tree_synthesis {*}$options
}

# route in detail, stopped after a wall-clock limit in seconds
proc route_in_detail {report time_limit} {
    detailed_route -output_drc $report -droute_time_limit $time_limit -verbose 1
}

# check the wiring for opens and the routing for rule markers
proc check_routing {report} {
    check_wiring
    detailed_route -check_only -output_drc $report
}

# repair setup and hold on extracted parasitics, rerouting what changes
proc repair_on_extraction {rules setup_margin hold_margin time_limit} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args "-ext_model_file $rules" -route_args "-droute_time_limit $time_limit"
}

# extract the routed layout and annotate the timer
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# count the opens, dead ends, rings and joints of the routed signal wiring
proc count_wiring_faults {} {
    return [check_wiring -verbose]
}
