# Partition clock report of release 1.6, one corner a session

# The registers' mean latency and each SRAM clock pin's slew and arrival, from the final database with
# extracted wires, in the sign-off way of one corner loaded, with the clock port driven as in the block.
# Rows go to CLOCK_REPORT_OUT. Release 1.5's database is read the same way with CLOCK_REPORT_SRAM set to
# its macro and CLOCK_REPORT_SRAMS to 8.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set database $::env(CLOCK_REPORT_DB)
set report $::env(CLOCK_REPORT_OUT)
set sdc_dir $::env(SDC_DIR)
set sram [expr {[info exists ::env(CLOCK_REPORT_SRAM)] ? $::env(CLOCK_REPORT_SRAM) : "fakeram7_256x256"}]
set sram_count [expr {[info exists ::env(CLOCK_REPORT_SRAMS)] ? $::env(CLOCK_REPORT_SRAMS) : 2}]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set_thread_count 4
source $::env(ROUTER_HOOKS)

# read the corner and the database
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/$sram.lef
foreach tag {LVT RVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/$sram.lib
read_db $database

# find the SRAMs
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne $sram} {
        puts "clock report: FAIL macro [$inst getName] is a [$master getName], not a $sram"
        exit 1
    }
    incr found
}
if {$found != $sram_count} {
    puts "clock report: FAIL $found SRAMs of $sram found, not $sram_count"
    exit 1
}

# extract and time the clock
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc_dir/mrtf_lane_func.sdc
set_propagated_clock [all_clocks]

# drive the clock port as the top's trunk does
# The constraints' weak driver makes a large root look slower than it is in the block, and flat timing
# reads the lanes' latency behind the top's BUFx12f trunk.
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk]
extract_for_timing $platform_dir/rcx_patterns.rules

# write the registers' latency
set out [open $report w]
set sinks [::clock_arrival::sinks core_clk]
if {[dict size $sinks] != 1} {
    puts "clock report: FAIL [dict size $sinks] corners of register latency, not one"
    exit 1
}
set pins [lindex $sinks 1]
set times [dict values $pins]
puts $out [format "%s\tregisters\tmean_ps\t%.2f\tcount\t%d\tmin_ps\t%.2f\tmax_ps\t%.2f" $corner \
    [::clock_arrival::mean $pins] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# write each SRAM clock pin
set head "(core_clk ^) r "
set srams [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram"] -filter "name == clk"]
if {[llength $srams] != $sram_count} {
    puts "clock report: FAIL [llength $srams] SRAM clock pins, not $sram_count"
    exit 1
}
foreach pin $srams {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        puts "clock report: FAIL no arrival read at [get_full_name $pin]"
        exit 1
    }
    puts $out [format "%s\t%s\tarrival_ps\t%.2f\tslew_ps\t%.2f" $corner [get_full_name $pin] $late [get_property $pin slew_max]]
}
close $out
puts "clock report: $corner written to $report"
