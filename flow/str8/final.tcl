# STRING8 ECO: fill and final database

source flow/str8/level.tcl

# read the repaired change
open_level $eco_dir/4_repair.odb
set frozen [frozen_state]

# fill the rows
filler_placement $fillers
global_connect
check_placement -verbose
check_frozen $frozen

# check the banned cells
set banned [read_banned $platform_dir]
if {[report_banned left [find_banned $banned]]} {
    error "eco: banned cells left after the ECO"
}

# write the database, DEF and netlist
save_level 5_final
write_db $eco_dir/$design.odb
write_def $eco_dir/$design.def
write_verilog -remove_cells $fillers $eco_dir/$design.v
puts "eco: wrote $eco_dir/$design.odb, .def and .v"

# time the final layout
define_process_corner -ext_model_index 0 X
extract_for_timing $rules
read_modes $design $sdc_dir
extract_for_timing $rules
report_scenes final
report_changed_endpoints final
