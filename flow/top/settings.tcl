# Top layout settings

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set build_dir [expr {[info exists ::env(TOP_BUILD_DIR)] ? $::env(TOP_BUILD_DIR) : "build/flow-top"}]
set view_dir $build_dir/views
set report_dir $build_dir/reports
file mkdir $view_dir $report_dir

set_thread_count 4

# design
set lanes 8
set lane_cell mrtf_lane
set site asap7sc7p5t

# cells
# Bar every xp33 cell and every SLVT flop, as synthesis does, and the flop with Q that has no scan twin.
set barred_cells {*xp33_ASAP7_75t_* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DFFHQx4_ASAP7_75t_*}
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R
set scan_flop_of {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# corners
# Liberty date tags of the kit's cell groups
set cell_groups {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}

proc read_technology {} {
    global platform_dir view_dir lane_cell
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    if {[file exists $view_dir/$lane_cell.lef]} {
        read_lef $view_dir/$lane_cell.lef
    }
}

# Read one corner's Liberty: logic at three thresholds, flops and clock gates at LVT, and the lane's own view.
proc read_corner {corner} {
    global lib_dir cell_groups view_dir lane_cell
    foreach tag {LVT RVT SLVT} {
        foreach {group date} $cell_groups {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
        }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    set lane_view $view_dir/${lane_cell}_${corner}.lib
    if {[file exists $lane_view]} {
        read_liberty $lane_view
    }
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # M8 and M9 carry only the grid, and the kit gives them no resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Bar only the patterns that name cells of the libraries read.
proc bar_cells {} {
    global barred_cells
    foreach pattern $barred_cells {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Report the scan ports' paths apart from the functional ones. In func their budgets at both levels add up
# to more than the period across the die, and they are only exercised in shift.
proc report_scan_apart {} {
    group_path -name scan -from [get_ports {scan_in[*]}]
    group_path -name scan -to [get_ports {scan_out[*]}]
    group_path -name scan -to [get_pins {u_lane*/scan_in[*]}]
    group_path -name scan -through [get_pins {u_lane*/scan_out[*]}]
    foreach group {core_clk scan} {
        set paths [find_timing_paths -path_group $group -path_delay max]
        set hold [find_timing_paths -path_group $group -path_delay min]
        puts [format "%s: worst setup slack %s, worst hold slack %s" $group \
            [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}] \
            [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "none"}]]
    }
}

proc stage_done {name} {
    global build_dir
    # Connect the supplies of cells that this stage added or swapped.
    global_connect
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}
