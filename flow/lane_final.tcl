# mrtf_lane final database
source flow/lane_setup.tcl
source $::env(ROUTER_HOOKS)
set ::clock_tree_built 1
open_stage 7_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill the rows
# The kit's DRC wants every row filled. Plain fillers only, because decap cells placed
# after routing can break the spacing to wires. Each threshold's implant needs fillers
# of its own.
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# check the routing
check_routing $build_dir/8_final/final_drc.rpt

# write the database, DEF and netlist
# These are written before extraction, which drops the router's patches.
write_db [stage_file 8_final odb]
write_def [stage_file 8_final def]
write_verilog -remove_cells $fillers [stage_file 8_final v]

# count cells and area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set sram_area 0.0
set cell_area 0.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        dict incr counts srams
        continue
    }
    set name [$master getName]
    if {[string match FILLER* $name]} {
        dict incr counts fill
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$name eq "TAPCELL_ASAP7_75t_L"} {
        dict incr counts taps
        continue
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts vt_$vt
    dict incr counts logic
    if {[string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
    if {[string match hold* [$inst getName]]} { dict incr counts hold_buffers }
}
dict for {key count} $counts { puts "final: cells $key $count" }
puts [format "final: SLVT share %.1f%% of %d cells without taps" \
    [expr {100.0 * [dict get $counts vt_SL] / [dict get $counts logic]}] [dict get $counts logic]]
puts [format "final: core %.1f um2, SRAMs %.1f um2, cells with taps %.1f um2, utilization %.1f%%" \
    $core_area $sram_area $cell_area [expr {100 * $cell_area / ($core_area - $sram_area)}]]

# time the extracted layout
define_process_corner -ext_model_index 0 X
extract_for_timing $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    puts [format "final: %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
}
