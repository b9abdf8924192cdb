# mrtf_lane placed report, release 1.6
source flow/wide/setup.tcl
read_db [stage_file 5_place odb]
read_sdc $sdc_dir/mrtf_lane_func.sdc
set_layout_rc
estimate_parasitics -placement
set block [ord::get_db_block]
set srams [find_srams report]

# report timing by corner
foreach corner {slow fast} {
    puts [format "report: func %s setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# report the read, compare and select path of each SRAM at SS
# The path runs from the macro's clock through rd_out, the group's 256-bit masked compare and the group
# select into the result registers.
foreach inst $srams {
    set name [$inst getName]
    set pins [get_pins $name/rd_out*]
    if {[llength $pins] != 256} {
        puts "report: FAIL $name has [llength $pins] rd_out pins, not 256"
        exit 1
    }
    set ends [find_timing_paths -from $pins -path_delay max -corner slow -group_path_count 1]
    if {![llength $ends]} {
        puts "report: FAIL no timed path from $name/rd_out"
        exit 1
    }
    set end [lindex $ends 0]
    puts [format "report: %s rd_out to %s, slack %.1f ps at SS" $name \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    with_output_to_variable text [list report_checks -path_delay max -corner slow -from $pins -fields {fanout cap slew} -digits 1]
    puts $text
    if {![regexp {([0-9.]+)\s+[0-9.]+ [\^v] \S*/rd_out\[\d+\] \(fakeram7_256x256\)} $text -> delay]} {
        puts "report: FAIL no clock-to-output delay of $name read from its path"
        exit 1
    }
    if {abs($delay - 1.10 * 218.0) > 0.1} {
        puts [format "report: FAIL %s clock to rd_out %.1f ps at SS, not 239.8 ps (218 ps derated by 10%%)" $name $delay]
        exit 1
    }
    puts [format "report: %s clock to rd_out %.1f ps at SS, 218 ps derated by 10%%" $name $delay]
}

# count cells by unit and threshold
set dbu [$block getDbUnitsPerMicron]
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

