# STRING8 ECO: repair on extracted parasitics

source flow/str8/level.tcl

# read the routed change
open_level $eco_dir/3_route.odb
set start [layout_state]
set frozen [frozen_state]

# time it at SS and FF in both modes
define_process_corner -ext_model_index 0 X
extract_for_timing $rules
read_modes $design $sdc_dir
extract_for_timing $rules
report_scenes edited
report_changed_endpoints edited

# repair setup, hold, slew and capacitance
# Setup keeps the worst slack of release 1.1's layout on this extraction, so that the repair restores what
# the change took and leaves the paths that it did not reach alone. Hold keeps the margin of the level's
# routing stage. Every cell that the repair does not resize stays locked where it is, and the wires are
# extracted again after each round.
remove_fillers
set_level_routing
set source [open $eco_dir/start_setup.txt]
set setup_margin [string trim [read $source]]
close $source
puts [format "eco: setup margin %.1f ps" $setup_margin]
for {set round 1} {$round <= 3} {incr round} {
    set short [shortfall $setup_margin $hold_margin]
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco: round %d starts %.1f ps short of the margins, %d slew and capacitance violations" \
        $round [expr {max(0.0, -$short)}] $violations]
    if {$short >= 0 && $violations == 0} break
    set state [layout_state]
    global_route -start_incremental
    repair_design
    repair_in_place $setup_margin $hold_margin
    legalize_changed $state {20 20}
    global_route -end_incremental -congestion_report_file $eco_dir/repair_congestion_$round.rpt
    route_in_detail $eco_dir/repair_route_drc_$round.rpt 1800
    extract_for_timing $rules
    report_scenes "round $round"
}
check_routing $eco_dir/repair_route_check.rpt
check_frozen $frozen
report_changed_endpoints repaired
save_level 4_repair
report_changes $level $start [layout_state]
