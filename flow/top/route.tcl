# Top routing

source flow/top/settings.tcl
source $::env(ROUTER_HOOKS)

read_technology
read_corners
read_db $build_dir/9_cts.odb
set_parasitics
set_wire_rc -signal -layer M5
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_constraints
bar_cells

# route globally
# Signals take M2 to M7 (M1 for the cells' own pins) and the clock M4 to M7. M8 and M9 carry the grid alone.
# M2 and M3 lose part of their tracks to the rails' vias and the cells' pin access, so the router is told of
# less room there. M7 over the front partitions carries the back row's lane wires between the grid's via
# stacks, and any cut there overflowed (544 gcell edges at 0.10), so M4 to M7 keep every track.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0
block_strap_columns
file delete -force $report_dir/congestion_route.rpt
global_route -congestion_report_file $report_dir/congestion_route.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

# repair on global routes
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 3
detailed_placement
check_placement -verbose
global_connect

# route globally again
# The incremental mode left 324 gcell edges over on M7 that a whole new route does not have, so the repaired
# design is routed afresh.
file delete -force $report_dir/congestion_repair.rpt
global_route -congestion_report_file $report_dir/congestion_repair.rpt -verbose
estimate_parasitics -global_routing
report_corners global_repair

# route in detail
# A limit of 40 minutes stops a route that does not close, so that its cause can be found.
route_in_detail $report_dir/route_drc.rpt 2400
check_routing $report_dir/route_detail_check.rpt
report_corners detailed_route

# repair on extracted wires
# The lane ports' valid pins have little room between setup at SS and hold at FF, and the estimates of
# global routing missed hold there by a few ps.
define_process_corner -ext_model_index 0 X
repair_on_extraction $platform_dir/rcx_patterns.rules 2 3 2400
report_corners routed_repair
check_routing $report_dir/route_check_drc.rpt

stage_done 10_route
