# Spare stage, step 4: the spliced layout with its fill, the final database and its timing

source flow/spare/level.tcl
if {$level eq "lane"} {
    read_physical
    read_def $spare_dir/3_splice.def
    set_layout_rc
} else {
    read_technology
    read_corners
    read_def $spare_dir/3_splice.def
    set_parasitics
}
set block [ord::get_db_block]
save_level 3_splice

# put the fill back into the islands' gaps, then tie every supply pin, the new fill's too
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the spares and their tie nets are dont_touch, so that no repair uses or moves them
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
set ties 0
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(hi|lo)$} [$net getName]]} {
        $net setDoNotTouch 1
        incr ties
    }
}
puts "spare: $spares spares and $ties tie nets set dont_touch"

# write the database, DEF and netlist
save_level 4_final
write_db $spare_dir/$design.odb
write_def $spare_dir/$design.def
write_verilog -remove_cells $fillers $spare_dir/$design.v
puts "spare: wrote $spare_dir/$design.odb, .def and .v"

# time the final layout as the start was timed
report_timing_state final
