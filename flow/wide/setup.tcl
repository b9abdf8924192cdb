# mrtf_lane layout setup, release 1.6

set design mrtf_lane
set build_dir $::env(LANE_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set sdc_dir $::env(SDC_DIR)
# The installed kit, whose tracks and cell layouts the kit update leaves as they are.
set installed_dir [expr {[info exists ::env(INSTALLED_PLATFORM)] ? $::env(INSTALLED_PLATFORM) : $platform_dir}]
set_thread_count 4

# read the libraries
# Setup is repaired at SS and hold at SS and FF. Flops and clock gates come from the LVT
# sequential library alone, and the SRAM's typical view stands in at both corners.
# The SRAM's view is read again under another library name for the fast corner, because
# a second library of the same name is not taken.
file mkdir $build_dir/lib
set sram_fast $build_dir/lib/fakeram7_256x256_fast.lib
if {![file exists $sram_fast]} {
    set source [open $lib_dir/fakeram7_256x256.lib]
    set text [read $source]
    close $source
    set copy [open $sram_fast w]
    puts -nonewline $copy [regsub {library\s*\(\s*fakeram7_256x256\s*\)} $text {library(fakeram7_256x256_fast)}]
    close $copy
}

define_corners slow fast
foreach corner {slow fast} pvt {SS FF} sram [list $lib_dir/fakeram7_256x256.lib $sram_fast] {
    foreach tag {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${pvt}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${pvt}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${pvt}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_LVT_${pvt}_nldm_220123.lib
    read_liberty -corner $corner $sram
}

# bar cells
# Synthesis bars these too. SLVT and RVT flops are absent, since only the LVT sequential
# library is read.
set barred_cells {*xp33_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}

proc read_physical {} {
    global lef_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram7_256x256.lef
}

proc set_layout_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # Estimate clock wires on M5 (19 ohm/um) rather than the platform's 51 ohm/um,
    # because the tree will be routed there.
    set_wire_rc -clock -layer M5
}

proc stage_file {name extension} {
    global build_dir
    file mkdir $build_dir/$name
    return $build_dir/$name/$name.$extension
}

proc open_stage {name} {
    global barred_cells sdc_dir
    read_db [stage_file $name odb]
    read_sdc $sdc_dir/mrtf_lane_flow.sdc
    set_layout_rc
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_dont_use $barred_cells
}

# Print the utilization as the floorplan defines it: standard cells with taps, without fill, over the
# core less the SRAMs.
proc report_utilization {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set sram_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } elseif {![string match FILLER* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    puts [format "%s: core %.1f um2, SRAMs %.1f um2, cells with taps %.1f um2, utilization %.1f%%" \
        $label $core_area $sram_area $cell_area [expr {100.0 * $cell_area / ($core_area - $sram_area)}]]
}

proc save_stage {name} {
    # Connect the supplies of cells that this stage added or swapped.
    global_connect
    write_db [stage_file $name odb]
    puts "saved [stage_file $name odb]"
}

# Return the two SRAMs, u_sram0 first, and stop on any other count or macro.
proc find_srams {label} {
    set srams {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] ne "fakeram7_256x256"} {
            puts "$label: FAIL macro [$inst getName] is a [$master getName], not a fakeram7_256x256"
            exit 1
        }
        lappend srams $inst
    }
    if {[llength $srams] != 2} {
        puts "$label: FAIL [llength $srams] SRAMs of fakeram7_256x256 found, not 2"
        exit 1
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
}
