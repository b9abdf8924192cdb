# Top global route check

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/7_place.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
block_strap_columns

# route
# The router writes the congestion report only when some gcell edge overflows.
file delete -force $report_dir/congestion.rpt
# The clock is still one ideal net before its tree is built, so nets of that fan-out are left out.
global_route -skip_large_fanout_nets 200 -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
# overflow by region
# Each congested gcell edge of the report is counted in the region that holds its centre.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set lowest [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set front {}
set back {}
foreach box $boxes {
    if {[lindex $box 1] < $lowest + 1.0} {
        lappend front $box
    } else {
        lappend back $box
    }
}
set front_low [tcl::mathfunc::min {*}[lmap box $front {lindex $box 1}]]
set front_high [tcl::mathfunc::max {*}[lmap box $front {lindex $box 3}]]
set front_east [tcl::mathfunc::max {*}[lmap box $front {lindex $box 2}]]
set back_low [tcl::mathfunc::min {*}[lmap box $back {lindex $box 1}]]
set back_high [tcl::mathfunc::max {*}[lmap box $back {lindex $box 3}]]
set back_west [tcl::mathfunc::min {*}[lmap box $back {lindex $box 0}]]
set back_east [tcl::mathfunc::max {*}[lmap box $back {lindex $box 2}]]

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc region_of {x y} {
    global front back front_low front_high front_east back_low back_high back_west back_east
    if {$y < $front_low} { return "south strip" }
    if {[inside $x $y $front]} { return "over front partitions" }
    if {[inside $x $y $back]} { return "over back partitions" }
    if {$y <= $front_high} {
        return [expr {$x > $front_east ? "front row east end" : "front row channels"}]
    }
    if {$y < $back_low} { return "channel between rows" }
    if {$y <= $back_high} {
        if {$x < $back_west} { return "back row west end" }
        return [expr {$x > $back_east ? "back row east end" : "back row channels"}]
    }
    return "north edge"
}

set regions {"south strip" "front row channels" "front row east end" "over front partitions" "channel between rows"
    "back row west end" "back row channels" "back row east end" "over back partitions" "north edge"}
foreach region $regions {
    dict set edges $region 0
    dict set overflow $region 0
}
set excess 0
set lines {}
if {[file exists $report_dir/congestion.rpt]} {
    set report [open $report_dir/congestion.rpt]
    set lines [split [read $report] "\n"]
    close $report
}
foreach line $lines {
    if {[regexp {congestion:(\d+)} $line -> excess]} { continue }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set region [region_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        dict incr edges $region
        dict incr overflow $region $excess
    }
}
set summary [open $report_dir/overflow_by_region.txt w]
puts $summary [format "%-24s %8s %8s" region edges tracks]
foreach region $regions {
    puts $summary [format "%-24s %8d %8d" $region [dict get $edges $region] [dict get $overflow $region]]
}
close $summary
puts [exec cat $report_dir/overflow_by_region.txt]

estimate_parasitics -global_routing
report_scan_apart
report_worst_slack -max
report_tns -max

stage_done 8_route_check
