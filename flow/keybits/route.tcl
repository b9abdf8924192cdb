# Keybits stage, step 2: route the changed nets in a scratch session, with every other net held as special wiring

# As in release 1.3's spare stage, the router would move neighbouring wires, clock trunks included, so each
# routed net but the changed ones is made special with its shapes as special shapes. The changed nets are
# routed in full, on M2 up to KEYBITS_TOP_LAYER, and only their wiring leaves this session.
source flow/keybits/level.tcl
open_level_def $keybits_dir/1_edit.def
set block [ord::get_db_block]
set top_layer $::env(KEYBITS_TOP_LAYER)
set changed [read_changed_nets]

set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getName] in $changed} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        error "keybits: changed net $name is not in the edited layout"
    }
}
puts "keybits: held $held nets as special wiring, [llength $changed] changed nets to route on M2 to $top_layer"

# route the changed nets, M1 pins reached by their vias
set_routing_layers -signal M2-$top_layer
global_route -congestion_report_file $keybits_dir/route_congestion_$top_layer.rpt
route_in_detail $keybits_dir/route_drc_$top_layer.rpt 1800
set faults [count_wiring_faults]
check_routing $keybits_dir/route_check_$top_layer.rpt
puts "keybits: router's check of the changed nets on M2 to $top_layer: $faults wiring faults"

# list the layers of each changed net
foreach name $changed {
    set net [$block findNet $name]
    puts "keybits: routed $name on [join [wire_layers $net] {, }]"
}
write_def $keybits_dir/2_route_$top_layer.def
puts "keybits: wrote $keybits_dir/2_route_$top_layer.def"
if {$faults != 0} {
    error "keybits: $faults wiring faults on the changed nets with M2 to $top_layer"
}
