# Top final database

source flow/top/settings.tcl
source $::env(ROUTER_HOOKS)

read_technology
read_corners
read_db $build_dir/10_shift_hold.odb
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# fill the rows
# The kit's DRC wants every row filled. Plain fillers only, because decap cells placed after routing can
# break the spacing to wires. Each threshold's implant needs fillers of its own.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# check the routing
check_routing $report_dir/final_drc.rpt

# write the database, DEF and netlist
# These are written before extraction, which drops the router's patches.
write_db $build_dir/11_final.odb
write_def $build_dir/11_final.def
write_verilog -remove_cells $fillers $build_dir/11_final.v
puts "final: wrote $build_dir/11_final.odb, .def and .v"

# count cells and area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set lane_area 0.0
set cell_area 0.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set lane_area [expr {$lane_area + $area}]
        dict incr counts partitions
        continue
    }
    set name [$master getName]
    if {[string match FILLER* $name]} {
        dict incr counts fill
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts vt_$vt
    dict incr counts standard
    set inst_name [$inst getName]
    if {[regexp {^(clkbuf|clock_trunk|clock_balance)} $inst_name]} {
        dict incr counts function_clock
    } elseif {[string match hold* $inst_name]} {
        dict incr counts function_hold_buffers
    } elseif {[regexp {^(input|output)\d+$} $inst_name]} {
        dict incr counts function_port_buffers
    } elseif {[regexp {(_repeater$|^load_slew|^max_length|^rebuffer|^split|^wire)} $inst_name]} {
        dict incr counts function_repeaters
    } else {
        dict incr counts function_logic
    }
}
dict for {key count} $counts { puts "final: cells $key $count" }
puts [format "final: SLVT share %.1f%% of %d cells without taps" \
    [expr {100.0 * [dict get $counts vt_SL] / [dict get $counts standard]}] [dict get $counts standard]]
puts [format "final: core %.1f um2, partitions %.1f um2, cells with taps %.1f um2, utilization %.1f%%" \
    $core_area $lane_area $cell_area [expr {100 * $cell_area / ($core_area - $lane_area)}]]

# time the extracted layout
# The constraints are read once the wires are extracted, as sign-off reads them, so that the mean clock
# arrival of the port budgets is the extracted one. The wires are then extracted again, because the loads
# that the constraints set are timed only from the next extraction on.
define_process_corner -ext_model_index 0 X
extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_flow_constraints
extract_for_timing $platform_dir/rcx_patterns.rules
report_corners final
report_scan_apart
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
