# Flat timing across the hierarchy

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts "flat: FAIL setting $name is not given"
    exit 2
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set lane_netlist [setting FLAT_LANE_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set lane_spef [setting FLAT_LANE_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
set sdc_file [setting FLAT_SDC]
set out_dir [setting FLAT_OUT]
set lanes [setting FLAT_LANES 8]
set lib_dir [setting FLAT_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set path_count [setting FLAT_PATHS 5]
set sram [setting FLAT_SRAM fakeram_256x64]
set sram_lib [setting FLAT_SRAM_LIB $lib_dir/$sram.lib]
set lane_srams [setting FLAT_LANE_SRAMS 8]
set label "flat $mode $corner"
file mkdir $out_dir

set problems {}
set started [clock seconds]

proc elapsed {} { return "[expr {[clock seconds] - $::started}] s" }

# Print the result line and leave. Setup is judged at SS only.
proc finish {{figures {}}} {
    global label problems corner
    if {[dict size $figures]} {
        set setup [expr {$corner eq "SS"
            ? [format "setup WNS %.1f ps TNS %.1f ps" [dict get $figures setup_wns] [dict get $figures setup_tns]]
            : "setup not judged"}]
        set hold [format "hold WNS %.1f ps TNS %.1f ps" [dict get $figures hold_wns] [dict get $figures hold_tns]]
        set text "$setup, $hold"
    } else {
        set text "not timed"
    }
    if {[llength $problems]} {
        puts "$label: $text: FAIL ([join $problems {; }])"
        exit 1
    }
    puts "$label: $text: PASS"
    exit 0
}

# check the inputs
foreach file [list $lane_netlist $top_netlist $sdc_file $sram_lib] {
    if {![file readable $file]} { lappend problems "missing $file" }
}
set spef_files [list $top_spef $lane_spef]
foreach file $spef_files {
    if {![file readable $file]} { lappend problems "missing parasitics $file" }
}
if {[llength $problems]} { finish }

# read the kit for one corner
# Drop the condition on the clock gates' GCLK arcs, because OpenSTA passes no clock edge through a gate whose
# ENA or SE is held at 1, and the registers behind it would go untimed in shift.
puts "flat: reading the $corner Liberty ([elapsed])"
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
    }
}
set seq_name asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
set source [open $lib_dir/$seq_name]
set text [read $source]
close $source
set gate_conditions [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
file mkdir $out_dir/lib
set copy [open $out_dir/lib/$seq_name w]
puts -nonewline $copy $text
close $copy
unset text
puts "flat: $seq_name with $gate_conditions clock gate conditions dropped"
read_liberty $out_dir/lib/$seq_name
read_liberty $sram_lib
if {![llength [get_lib_cells -quiet */$sram]]} {
    lappend problems "$sram_lib holds no $sram"
    finish
}

# link the top with the partition as a module
puts "flat: reading $lane_netlist and $top_netlist ([elapsed])"
suppress_msg 198
read_verilog $lane_netlist
read_verilog $top_netlist
if {![link_design mrtf_top]} {
    lappend problems "mrtf_top did not link"
    finish
}

# count unlinked instances
# Taps and fillers have no timing view and stay black boxes. Any other black box fails the check, and is
# listed here in place of the reader's warning.
set cells 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} continue
    if {[$inst liberty_cell] ne "NULL"} {
        incr cells
        continue
    }
    set master [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} { lappend unlinked "[get_full_name $inst] ($master)" }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set inst [get_cells -quiet u_lane$lane]
    if {![llength $inst] || ![get_property $inst is_hierarchical] || [get_property $inst ref_name] ne "mrtf_lane"} {
        lappend unlinked "u_lane$lane is not a linked mrtf_lane module"
    }
}
set srams [get_cells -hierarchical -filter "ref_name == $sram" *]
puts "flat: $cells timed cells, [llength $srams] of them SRAMs, [llength $unlinked] unlinked"
foreach name [lrange $unlinked 0 9] { puts "flat: unlinked $name" }
if {[llength $unlinked]} { lappend problems "[llength $unlinked] unlinked instances" }

# count the SRAMs of each lane
# Stop unless each lane holds exactly FLAT_LANE_SRAMS of them and the top none, since the constraints derate
# this master only.
set owners [dict create]
foreach inst $srams {
    set owner [expr {[regexp {^(u_lane\d+)/} [get_full_name $inst] -> lane] ? $lane : "top"}]
    dict incr owners $owner
}
set wrong {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set found [expr {[dict exists $owners u_lane$lane] ? [dict get $owners u_lane$lane] : 0}]
    if {$found != $lane_srams} { lappend wrong "u_lane$lane has $found" }
}
if {[dict exists $owners top]} { lappend wrong "top has [dict get $owners top]" }
if {[llength $wrong]} {
    lappend problems "not $lane_srams $sram in every lane ([join $wrong {, }])"
    finish
}

# read the parasitics, the partition's once for every copy
puts "flat: reading $top_spef ([elapsed])"
read_spef $top_spef
for {set lane 0} {$lane < $lanes} {incr lane} {
    puts "flat: reading $lane_spef for u_lane$lane ([elapsed])"
    read_spef -path u_lane$lane $lane_spef
}

# constrain the mode with the built tree
set ::clock_tree_built 1
puts "flat: reading $sdc_file ([elapsed])"
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# count unannotated nets
# A driver whose net has no load, such as an adder's unused carry, has no wire to extract and is left out.
puts "flat: timing ([elapsed])"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $out_dir/annotation.rpt w]
puts $report $annotation
set unannotated 0
set dangling 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::get_port_pin_error driver $name]
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && [$other is_leaf]} { incr loads }
    }
    $pins finish
    if {$loads} {
        incr unannotated
        puts $report "unannotated with $loads loads: $name"
    } else {
        incr dangling
    }
}
close $report
puts "flat: $unannotated unannotated nets, $dangling drivers without a load left out (annotation.rpt)"
if {$unannotated > 0} { lappend problems "$unannotated unannotated nets" }

# report clock latency and skew over every register
# The latency of each register is the sign-off helper's own measure, midway between early and late, so the
# figures are those that the port budgets count from. Each level is reported apart and all together.
set clock_report [open $out_dir/clock.rpt w]
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {![dict size $pins]} {
        lappend problems "no register latency for clock $name"
        continue
    }
    set levels [dict create]
    dict for {pin corners} $pins {
        set time [expr {[lindex [dict values $corners] 0] * 1e12}]
        set pin_name [get_full_name $pin]
        set level [expr {[regexp {^(u_lane\d+)/} $pin_name -> lane] ? $lane : "top"}]
        dict lappend levels $level $time
        dict lappend levels all $time
        puts $clock_report [format "%s %.1f" $pin_name $time]
    }
    foreach level [lsort [dict keys $levels]] {
        set times [dict get $levels $level]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "flat: clock %s %-8s %5d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $name $level [llength $times] $low $high $mean [expr {$high - $low}]]
    }
}
close $clock_report

# worst slack and total negative slack
set figures [dict create \
    setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]]
if {$corner eq "SS" && [dict get $figures setup_wns] < 0} { lappend problems "negative setup slack" }
if {[dict get $figures hold_wns] < 0} { lappend problems "negative hold slack" }

# report the worst paths, all and across a partition boundary
set boundary [get_pins -quiet u_lane*/*]
foreach {side name} {max setup min hold} {
    if {$side eq "max" && $corner ne "SS"} continue
    report_checks -path_delay $side -group_path_count $path_count -fields {fanout cap slew} -digits 1 \
        > $out_dir/${name}_worst.rpt
    report_checks -path_delay $side -through $boundary -group_path_count $path_count \
        -fields {fanout cap slew} -digits 1 > $out_dir/${name}_crossing.rpt
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count -sort_by_slack]
    puts "flat: worst $name paths across a boundary (${name}_crossing.rpt)"
    foreach end $ends {
        puts [format "flat:   %8.1f ps  %s -> %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# sort the setup paths near the limit by class, at SS
if {$corner eq "SS"} {
    source [file dirname [info script]]/path_classes.tcl
    report_path_classes $out_dir/classes.txt [setting FLAT_CLASS_LIMIT 20] "flat: $mode $corner classes"
}

puts "flat: done ([elapsed])"
finish $figures
