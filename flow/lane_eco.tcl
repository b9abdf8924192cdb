# mrtf_lane kit update ECO
source flow/lane_setup.tcl
source flow/eco_procs.tcl
source $::env(ROUTER_HOOKS)
source $::env(ECO_HOOKS)
set eco_from $::env(ECO_FROM)
set eco_dir $::env(ECO_DIR)
set sdc_dir [expr {[info exists ::env(ECO_SDC_DIR)] ? $::env(ECO_SDC_DIR) : "constraints"}]
set rules $platform_dir/rcx_patterns.rules
file mkdir $eco_dir
set ::clock_tree_built 1

# read the routed partition
read_db $eco_from
set_layout_rc
set_routing_layers -signal M2-M6 -clock M4-M6
set before [layout_state]
set frozen [frozen_state]

# bar the cells that synthesis bars and the kit still has
foreach pattern $barred_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}

# count the banned cells
# The kit's Liberty has none of them, so each is first swapped for its allowed twin and only then timed.
set banned [read_banned $platform_dir]
set found [find_banned $banned]
report_banned found $found
replace_banned $found

# time the routed partition before the update
# The ECO keeps the setup slack that the layout had on the installed kit's extraction, so that the update
# costs no margin, and at least the margin of the routing stage. The constraints are read on those wires
# and keep their reference register when the wires are extracted again with the updated rules.
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(ECO_START_RULES)
read_modes $design $sdc_dir
extract_for_timing $::env(ECO_START_RULES)
report_scenes start
set setup_margin [expr {max(10.0, [worst_setup])}]
puts [format "eco: setup margin %.1f ps, the slack before the update" $setup_margin]

# time it at the new capacitance
extract_for_timing $rules
report_scenes before

# repair on the extracted wires
# Hold keeps 8 ps, as at routing. The wires are not extracted between the repairs of a round,
# because the nets that a repair changes lose their wires and would read as open.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
remove_fillers
eco_rounds 3 $setup_margin 8 $eco_dir 1800 $rules
check_routing $eco_dir/eco_route_check.rpt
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
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells $fillers $eco_dir/$design.v
puts "eco: wrote $eco_dir/$design.odb, .def and .v"

# report the changes and the timing
report_changes partition $before $after
report_scenes after
