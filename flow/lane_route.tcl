# mrtf_lane routing
source flow/lane_setup.tcl
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
open_stage 6_cts
file mkdir $build_dir/7_route

proc report_stage {label} {
    foreach corner {slow fast} {
        puts [format "route: %s %s setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -max -digits 1
}

# clear the SRAM pins of grid vias
# Where a core M5 strap crosses the pin edge of an SRAM, pdngen puts its via to the SRAM's
# M4 supply stripe 36 nm from the signal pins beside it, where M4.S.2 asks 40 nm. The router
# does not check fixed shapes against each other, so such vias are removed here. The stripe
# keeps its vias to the straps further in.
set block [ord::get_db_block]
set end_space [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend sram_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set close 0
            foreach shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                foreach pin $sram_pins {
                    lassign $pin px0 py0 px1 py1
                    if {$px0 - $x1 < $end_space && $x0 - $px1 < $end_space && min($py1, $y1) > max($py0, $y0)} {
                        set close 1
                    }
                }
            }
            if {$close} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
}
puts "route: $removed supply vias removed beside SRAM pins"

# route globally
# M2 and M3 lose part of their tracks to the rails' vias and the cells' pin access, so
# the router is told of less room there. Any cut on M6 overflowed the edges over the
# pin sides of the SRAMs, where the straps leave few tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M6 0
global_route -congestion_report_file $build_dir/7_route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_route/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage global_repair
check_placement -verbose
global_connect
write_db $build_dir/7_route/7_global_route.odb

# check antennas
# The kit's technology LEF has no antenna rules, so this only confirms that nothing is found.
check_antennas

# route in detail
# A limit of 40 minutes stops a route that does not close, so that its cause can be found.
route_in_detail $build_dir/7_route/route_drc.rpt 2400
check_routing $build_dir/7_route/route_check.rpt
report_stage detailed_route

# repair on extracted wires
# Setup on the extracted layout came out 10 ps under the estimates of global routing in
# one build, so the routed layout is repaired once more on its own parasitics.
repair_on_extraction $platform_dir/rcx_patterns.rules 10 8 1200
check_routing $build_dir/7_route/repair_check.rpt
report_stage routed_repair

save_stage 7_route
