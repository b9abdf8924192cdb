# mrtf_lane placed reports
source flow/lane_setup.tcl
set stage $::env(LANE_STAGE)
set mode $::env(LANE_MODE)
read_db [stage_file $stage odb]
read_sdc $sdc_dir/mrtf_lane_$mode.sdc
set_layout_rc
estimate_parasitics -placement
set block [ord::get_db_block]

# report timing by corner
foreach corner {slow fast} {
    puts [format "report: %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# report hold at the SRAM inputs
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "direction == input"]
report_checks -path_delay min -corner fast -to $sram_pins -format end -group_path_count 3
report_checks -path_delay min -corner slow -to $sram_pins -format end -group_path_count 3

if {$mode ne "func"} exit

# count cells by unit and threshold
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set sram_area 0.0
set cell_area 0.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    set unit other
    regexp {^(u_[a-z]+)\.} $name -> unit
    if {[$master getName] eq "TAPCELL_ASAP7_75t_L"} { set unit taps }
    dict incr counts $unit
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts vt_$vt
    dict incr counts all
}
dict for {key count} $counts { puts "report: cells $key $count" }
set logic [expr {[dict get $counts all] - [dict get $counts taps]}]
puts [format "report: SLVT share %.1f%% of %d cells without taps" [expr {100.0 * [dict get $counts vt_SL] / $logic}] $logic]
puts [format "report: core %.1f um2, SRAMs %.1f um2, cells with taps %.1f um2, utilization %.1f%%" \
    $core_area $sram_area $cell_area [expr {100 * $cell_area / ($core_area - $sram_area)}]]
