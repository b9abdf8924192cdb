# Top repair and detailed placement

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/6_scan_stitch.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# free the strip and channel cells
# They were held through global placement, and repair may now size them.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] && ![string match "TAPCELL*" [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# repeat the back row's ports
# A back-row lane port runs from its buffer in the south strip up about 117 um of M7 over the front partition.
# Each gets a repeater in the channel between the rows, under its partition pin, for two reasons: the
# partition's outputs are sized for 4 fF and reach 540 ps of slew on that wire, against 320, and the wire
# changes from M7 to the partition's M5 pins at a cell, where the router can spread the vias, rather than
# at pins 0.172 um apart, where the M6 landings of neighbours collide.
set dbu [$block getDefUnits]
set repeater_master [[ord::get_db] findMaster $port_buffer]
set repeaters 0
foreach lane {1 3 5 7} {
    set inst [$block findInst u_lane$lane]
    set lane_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set near_net [$iterm getNet]
        if {$near_net eq "NULL" || [$near_net getSigType] ne "SIGNAL"} { continue }
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] > [$lane_box yMin] + $dbu} { continue }
        set name "u_lane${lane}_[string map {[ _ ] ""} [[$iterm getMTerm] getName]]"
        set repeater [odb::dbInst_create $block $repeater_master ${name}_repeater]
        set far_net [odb::dbNet_create $block ${name}_far]
        foreach other [$near_net getITerms] {
            if {$other ne $iterm} {
                $other disconnect
                $other connect $far_net
            }
        }
        if {[$iterm isOutputSignal]} {
            [$repeater findITerm A] connect $near_net
            [$repeater findITerm Y] connect $far_net
        } else {
            [$repeater findITerm Y] connect $near_net
            [$repeater findITerm A] connect $far_net
        }
        # Keep the wire over the front partition whole, where no cell can stand.
        $far_net setDoNotTouch 1
        $repeater setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$lane_box yMin] - round(1.5 * $dbu)}]
        $repeater setPlacementStatus PLACED
        incr repeaters
    }
}
puts "back-row port repeaters: $repeaters"
detailed_placement

# repair
# Top wires run mostly on M4 to M7, so they are estimated by M5 rather than the lower layers.
set_wire_rc -signal -layer M5
estimate_parasitics -placement
puts "before repair"
report_worst_slack -max
report_tns
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
report_scan_apart
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_design_area

stage_done 7_place
write_def $build_dir/7_place.def
