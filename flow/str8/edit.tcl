# STRING8 ECO: edit, placement and routing of the change

source flow/str8/level.tcl

# read release 1.1's routed level
open_level $::env(STR8_FROM)
set start [layout_state]
set frozen [frozen_state]

# time it before the change
# The repair stage keeps this setup slack, so that the change costs release 1.1 no margin.
define_process_corner -ext_model_index 0 X
extract_for_timing $rules
read_modes $design $sdc_dir
extract_for_timing $rules
report_scenes start
report_changed_endpoints start
set out [open $eco_dir/start_setup.txt w]
puts $out [format %.1f [worst_setup]]
close $out
remove_fillers
set before [layout_state]

# edit the changed cone
# The router's incremental session is open across the edit, so that it reroutes every net whose pins change.
set_level_routing
global_route -start_incremental
set string8_cells {}
set string8_removed {}
source flow/str8/${level}_edit.tcl
puts "eco: edit added [llength $string8_cells] cells and removed [llength $string8_removed]"
save_level 1_edit

# place the new cells near their fan-in
# Every other cell is locked, and none moves further than 20 um.
legalize_changed $before {20 20}
save_level 2_place

# route the changed nets
global_route -end_incremental -congestion_report_file $eco_dir/edit_congestion.rpt
route_in_detail $eco_dir/edit_route_drc.rpt 1800
check_routing $eco_dir/edit_route_check.rpt
check_frozen $frozen
save_level 3_route
report_changes $level $start [layout_state]
