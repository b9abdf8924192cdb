# mrtf_lane views, release 1.6
# Each corner is written in a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output.
set platform_dir $::env(PLATFORM_DIR)
set view_dir $::env(VIEW_DIR)
set database $::env(VIEW_DB)
set corner $::env(CORNER)
set sdc_dir $::env(SDC_DIR)
set sram fakeram7_256x256
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set_thread_count 4
source $::env(ROUTER_HOOKS)
file mkdir $view_dir

# read the corner of the updated kit and the final database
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
puts "views: read $database at $corner"

# find the SRAMs
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne $sram} {
        puts "views: FAIL macro [$inst getName] is a [$master getName], not a $sram"
        exit 1
    }
    incr found
}
if {$found != 2} {
    puts "views: FAIL $found SRAMs of $sram found, not 2"
    exit 1
}

# write the abstract
# The outline and pins are the same at every corner, so the SS session writes it.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/mrtf_lane.lef
    puts "views: wrote $view_dir/mrtf_lane.lef"
}

# read the constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc, so the view is made
# from a copy of the func constraints without set_driving_cell.
set source [open $sdc_dir/mrtf_lane_func.sdc]
set view_sdc $view_dir/mrtf_lane_views_$corner.sdc
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy $line
    }
}
close $source
close $copy

# extract and write the timing view
# The constraints are read once the wires are extracted, and the wires are extracted again for their loads.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
extract_for_timing $platform_dir/rcx_patterns.rules
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name mrtf_lane_$corner $view_dir/mrtf_lane_$corner.lib
puts "views: wrote $view_dir/mrtf_lane_$corner.lib"
