# Top layout settings

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
# The grade's constraints: constraints/ for release 1.0, constraints/1200 for the 1.2 GHz grade.
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
# The installed kit, whose tracks and cell layouts the kit update leaves as they are.
set installed_dir [expr {[info exists ::env(INSTALLED_PLATFORM)] ? $::env(INSTALLED_PLATFORM) : $platform_dir}]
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
# The partitions' tap master, so that the wells check at the top takes their taps as taps too
set tap_cell TAPCELL_ASAP7_75t_L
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

# Read setup's corner and hold's fast corner together, as the corners slow and fast.
proc read_corners {} {
    global lib_dir cell_groups view_dir lane_cell
    define_corners slow fast
    foreach corner {slow fast} pvt {SS FF} {
        foreach tag {LVT RVT SLVT} {
            foreach {group date} $cell_groups {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${tag}_${pvt}_nldm_${date}.lib.gz
            }
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${pvt}_nldm_220123.lib
        read_liberty -corner $corner $view_dir/${lane_cell}_${pvt}.lib
    }
}

# Read the func constraints with scan_en left free, so that the shift paths into the SI pins are timed at
# the core clock and get hold repair, and scan_en gets a buffer tree. Sign-off holds scan_en in each mode.
# Its setup to the SE pins across the die is not timed here, since it never switches within a func cycle
# and shift gives it 10 ns.
proc read_flow_constraints {} {
    read_sdc $::sdc_dir/mrtf_top_func.sdc
    unset_case_analysis [get_ports scan_en]
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 400 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # add the grade's own layout margins
    if {[file exists $::sdc_dir/mrtf_top_layout.sdc]} {
        read_sdc $::sdc_dir/mrtf_top_layout.sdc
    }
}

# Return a clock pin's arrival at a scene, midway between early and late, as the port budgets measure it.
proc clock_pin_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Return the partition's insertion delay at a corner: the mean of the shortest and longest clock tree paths
# of its timing view, at the smallest input slew.
proc lane_insertion {corner} {
    global view_dir lane_cell
    set source [open $view_dir/${lane_cell}_${corner}.lib]
    set text [read $source]
    close $source
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> value]} {
            error "no ${kind}_clock_tree_path in the $corner view"
        }
        set path($kind) $value
    }
    expr {($path(min) + $path(max)) / 2.0}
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

# Report the clock tree at each corner: latency and spread at the top's registers, latency at each partition's
# clock pin and at its registers (the pin plus the insertion delay of its view), and the top's worst clock-pin slew.
proc report_clock_tree {} {
    set sinks [::clock_arrival::sinks core_clk]
    dict for {corner pins} $sinks {
        set times [dict values $pins]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "clock: %s top registers %.1f to %.1f ps, mean %.1f, spread %.1f over %d" $corner $low $high \
            [::clock_arrival::mean $pins] [expr {$high - $low}] [llength $times]]
    }
    foreach pin [get_pins u_lane*/clk] {
        puts [format "clock: %s at %.1f ps (latest corner)" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    foreach corner {slow fast} {
        report_clock_latency -include_internal_latency -corner $corner -digits 1
        report_clock_skew -include_internal_latency -corner $corner -digits 1
    }
    set worst 0.0
    foreach pin [dict keys [dict get $sinks slow]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    puts [format "clock: top register clock-pin slew at most %.1f ps (slow)" $worst]
}

# Take M7 from the global router over the partitions wherever an M9 strap runs above. The stacked vias that
# join those straps to the partitions' M6 land on M7 every 5.4 um, 1.3 um wide, so no M7 wire passes a
# partition there. Told of them only as blocked gcells, the router jogged on M6 over a partition, where
# there is no M6, and left those edges over.
proc block_strap_columns {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set columns {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} { continue }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend columns [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set regions 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set lane [$inst getBBox]
        foreach column [lsort -unique $columns] {
            lassign $column x0 x1
            if {$x1 <= [$lane xMin] || $x0 >= [$lane xMax]} { continue }
            set_global_routing_region_adjustment [list [expr {max($x0, [$lane xMin]) / double($dbu)}] \
                [expr {[$lane yMin] / double($dbu)}] [expr {min($x1, [$lane xMax]) / double($dbu)}] \
                [expr {[$lane yMax] / double($dbu)}]] -layer M7 -adjustment 1.0
            incr regions
        }
    }
    puts "global route: M7 taken away in $regions strap columns over the partitions"
}

proc report_corners {label} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
}

proc stage_done {name} {
    global build_dir
    # Connect the supplies of cells that this stage added or swapped.
    global_connect
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}
