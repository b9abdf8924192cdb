# Top hold repair in shift

source flow/top/settings.tcl
source $::env(ROUTER_HOOKS)

read_technology
read_corners
read_db $build_dir/10_route.odb
set_parasitics
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# read the shift constraints alone
# The earlier stages repair with the func constraints. Shift clocks the same registers from scan_clk, whose
# longer way to the clock mux leaves the lane inputs less hold, so this stage repairs hold with the shift
# constraints themselves on the extracted wires.
set ::clock_tree_built 1
read_sdc $sdc_dir/mrtf_top_shift.sdc
set_propagated_clock [all_clocks]

# extract and repair
define_process_corner -ext_model_index 0 X
extract_for_timing $platform_dir/rcx_patterns.rules
report_corners shift_routed
repair_on_extraction $platform_dir/rcx_patterns.rules 0 3 2400
report_corners shift_repaired
check_routing $report_dir/shift_hold_drc.rpt

stage_done 10_shift_hold
