# Top kit update ECO

source flow/top/settings.tcl
source flow/eco_procs.tcl
source $::env(ROUTER_HOOKS)
source $::env(ECO_HOOKS)
set eco_from $::env(ECO_FROM)
set sdc_dir [expr {[info exists ::env(ECO_SDC_DIR)] ? $::env(ECO_SDC_DIR) : "constraints"}]
set rules $platform_dir/rcx_patterns.rules
set design mrtf_top
set ::clock_tree_built 1

# read the routed top
# The partitions are timed by the views of the partition after its ECO, which the view folder holds.
read_technology
read_corners
read_db $eco_from
set_parasitics
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set before [layout_state]
set frozen [frozen_state]

# count the banned cells
set banned [read_banned $platform_dir]
set found [find_banned $banned]
report_banned found $found
replace_banned $found

# time the routed top before the update
# The ECO keeps the setup slack that the layout had on the installed kit's extraction, so that the update
# costs no margin, and at least the margin of the routing stage. The constraints are read on those wires
# and keep their reference register when the wires are extracted again with the updated rules.
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(ECO_START_RULES)
read_modes $design $sdc_dir
extract_for_timing $::env(ECO_START_RULES)
report_scenes start
set setup_margin [expr {max(0.0, [worst_setup])}]
puts [format "eco: setup margin %.1f ps, the slack before the update" $setup_margin]

# time it at the new capacitance
extract_for_timing $rules
report_scenes before

# repair on the extracted wires
# Hold keeps 3 ps, and global routing has the layer adjustments and strap columns, as at
# routing. The wires are not extracted between the repairs of a round, because the nets that a repair changes
# lose their wires and would read as open.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
remove_fillers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0
block_strap_columns
eco_rounds 3 $setup_margin 3 $report_dir 2400 $rules
check_routing $report_dir/eco_route_check.rpt
set after [layout_state]

# fill the rows
filler_placement $fillers
global_connect
check_placement -verbose

# check the banned cells and the frozen parts
if {[report_banned left [find_banned $banned]]} {
    error "eco: banned cells left after the ECO"
}
check_frozen $frozen

# write the database, DEF and netlist
write_db $build_dir/$design.odb
write_def $build_dir/$design.def
write_verilog -remove_cells $fillers $build_dir/$design.v
puts "eco: wrote $build_dir/$design.odb, .def and .v"

# report the changes and the timing
report_changes top $before $after
report_scenes after
