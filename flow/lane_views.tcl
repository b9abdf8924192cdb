# mrtf_lane views for the top
# Each corner is written in a session of its own, because with several corners loaded
# every view takes the slow corner's clock-to-output.
set build_dir $::env(LANE_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set view_dir $::env(LANE_VIEW_DIR)
set corner $::env(CORNER)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set_thread_count 4
source $::env(ROUTER_HOOKS)
file mkdir $view_dir

# read the corner and the final database
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
foreach tag {LVT RVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $build_dir/8_final/8_final.odb
puts "views: read 8_final at $corner"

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
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# extract and write the timing view
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_for_timing $platform_dir/rcx_patterns.rules
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name mrtf_lane_$corner $view_dir/mrtf_lane_$corner.lib
puts "views: wrote $view_dir/mrtf_lane_$corner.lib"
