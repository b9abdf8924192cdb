# Top timing at one corner

source flow/top/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place"}]

read_corner $corner
read_db $build_dir/$stage.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics
set_wire_rc -signal -layer M5
estimate_parasitics -placement
puts "timing of $stage at $corner, ideal clocks"
report_scan_apart

# setup
if {$corner eq "SS"} {
    report_worst_slack -max
    report_tns -max
    report_checks -path_delay max -group_path_count 10 -format end
}

# hold
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min
