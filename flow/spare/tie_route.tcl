# Spare stage, step 2: route the tie nets in a scratch session, with every other net held as special wiring

# The router moves neighbouring wires, clock trunks included, even where they are marked fixed. Here every
# routed net but the tie nets is made special, with each of its wire and via shapes as a special shape, so
# that the router only sees them as obstacles. Only the tie nets' wiring leaves this session: the next step
# splices it into the DEF of the spares.
source flow/spare/level.tcl
open_level_def $spare_dir/1_spares.def
set block [ord::get_db_block]

set tie_nets {}
set held 0
foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(hi|lo)$} [$net getName]]} {
        lappend tie_nets $net
        continue
    }
    set wire [$net getWire]
    if {$net eq "NULL" || [$net isSpecial] || $wire eq "NULL"} continue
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
puts "spare: held $held nets as special wiring, [llength $tie_nets] tie nets to route"
if {![llength $tie_nets]} {
    error "spare: no tie nets found"
}

# route the tie nets on M2 and M3, with M1 pins reached by their vias
set_routing_layers -signal M2-M3
global_route -congestion_report_file $spare_dir/tie_congestion.rpt
route_in_detail $spare_dir/tie_route_drc.rpt 1800
check_routing $spare_dir/tie_route_check.rpt
write_def $spare_dir/2_tie_route.def
puts "spare: wrote $spare_dir/2_tie_route.def"
