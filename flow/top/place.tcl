# Top repair and detailed placement

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/6_scan_stitch.odb
read_sdc constraints/mrtf_top_func.sdc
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

# keep the lane port wires whole
# A lane port passes through its port buffer and one wire to the partition, which for the back row rises
# on M7 over the front partition, where no repeater can stand. Repair leaves these wires alone.
set kept_wires 0
set strip_top [expr {6 * [$block getDefUnits]}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} { continue }
        foreach other [$net getITerms] {
            set buffer [$other getInst]
            set name [$buffer getName]
            if {([string match "input*" $name] || [string match "output*" $name]) && [lindex [$buffer getLocation] 1] < $strip_top} {
                $net setDoNotTouch 1
                incr kept_wires
            }
        }
    }
}
puts "lane port wires kept: $kept_wires"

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
