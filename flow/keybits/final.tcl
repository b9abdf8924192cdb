# Keybits stage, step 3: the spliced layout, its final database and its timing

source flow/keybits/level.tcl
read_physical
read_def $keybits_dir/3_splice.def
set_layout_rc
set block [ord::get_db_block]
save_level 3_splice

# tie every supply pin, as the start had them
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# keep every spare and tie net dont_touch, the used ones included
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
puts "keybits: $spares spares and $ties tie nets set dont_touch"

# fail on a changed net without wiring
set open_nets {}
foreach name [read_changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
if {[llength $open_nets]} {
    error "keybits: changed nets without wiring: $open_nets"
}

# list the changed nets' wire shapes for the picture
set out [open $keybits_dir/changed_wires.tsv w]
puts $out "net\tlayer\tx0\ty0\tx1\ty1"
foreach name [read_changed_nets] {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [[$block findNet $name] getWire]
    while {[$itr next $shape]} {
        if {![$shape isVia]} {
            puts $out [join [list $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
        }
    }
}
close $out

# write the database, DEF and netlist
save_level 4_final
write_db $keybits_dir/$design.odb
write_def $keybits_dir/$design.def
write_verilog -remove_cells $fillers $keybits_dir/$design.v
puts "keybits: wrote $keybits_dir/$design.odb, .def and .v"

# time the final layout as release 1.3's stage timed its own
report_timing_state final

# list the register inputs on the changed nets, the spares' tie inputs aside
set out [open $keybits_dir/changed_endpoints.txt w]
foreach name [read_changed_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] isSequential] && [$iterm isInputSignal]} {
            puts $out "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
close $out
puts "keybits: wrote $keybits_dir/changed_endpoints.txt"
