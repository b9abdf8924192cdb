# Spare stage: level setup

# SPARE_LEVEL is lane or top, SPARE_DIR the level's folder of the spare stage. The partition reads its
# libraries with its layout setup; the top reads the partition's views from the views folder of its own folder.
set level $::env(SPARE_LEVEL)
set spare_dir $::env(SPARE_DIR)
file mkdir $spare_dir
set ::clock_tree_built 1

if {$level eq "lane"} {
    set ::env(LANE_BUILD) $spare_dir
    source flow/lane_setup.tcl
} else {
    set ::env(TOP_BUILD_DIR) $spare_dir
    source flow/top/settings.tcl
    set design mrtf_top
}
source flow/eco_procs.tcl
source $::env(ROUTER_HOOKS)
set rules $platform_dir/rcx_patterns.rules
set fillers {}
foreach vt {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# the island's cells: function, count, cell, and the tie net of each input (hi or lo)
# Every cell is LVT, the flavour of the flops and the clock tree, since a metal-only fix cannot change a
# threshold. A spare flop's clock, data, scan input and scan enable are tied low, so it holds no state
# that anything reads and stays out of the chains.
set island_cells {
    inv   2 INVx4_ASAP7_75t_L    {A lo}
    buf   2 BUFx4_ASAP7_75t_L    {A lo}
    nand  2 NAND2x1_ASAP7_75t_L  {A hi B hi}
    nor   2 NOR2x1_ASAP7_75t_L   {A lo B lo}
    aoi   1 AOI22xp5_ASAP7_75t_L {A1 lo A2 lo B1 lo B2 lo}
    oai   1 OAI22xp5_ASAP7_75t_L {A1 hi A2 hi B1 hi B2 hi}
    xor   1 XOR2xp5_ASAP7_75t_L  {A lo B lo}
    dff   2 SDFHx1_ASAP7_75t_L   {CLK lo D lo SE lo SI lo}
    tiehi 1 TIEHIx1_ASAP7_75t_L  {H hi}
    tielo 1 TIELOx1_ASAP7_75t_L  {L lo}
}

# Read a database of the level with its libraries, parasitic estimates and barred cells.
proc open_level {database} {
    global level barred_cells
    if {$level eq "lane"} {
        read_db $database
        set_layout_rc
        foreach pattern $barred_cells {
            set cells [get_lib_cells -quiet */$pattern]
            if {[llength $cells]} {
                set_dont_use $cells
            }
        }
    } else {
        read_technology
        read_corners
        read_db $database
        set_parasitics
        bar_cells
    }
}

# Read a DEF of the level with its physical views only, for the router's scratch session.
proc open_level_def {def} {
    global level
    if {$level eq "lane"} {
        read_physical
    } else {
        read_technology
    }
    read_def $def
}

proc save_level {name} {
    global spare_dir
    write_db $spare_dir/$name.odb
    puts "spare: saved $spare_dir/$name.odb"
}

# Time the layout on the router's extraction in func and shift, and write the worst paths of each scene.
proc report_timing_state {label} {
    global design sdc_dir rules spare_dir
    define_process_corner -ext_model_index 0 X
    extract_for_timing $rules
    read_modes $design $sdc_dir
    extract_for_timing $rules
    report_scenes $label
    set out $spare_dir/${label}_paths.rpt
    foreach scene {slow fast shift_slow shift_fast} {
        foreach delay {max min} {
            report_checks -scene $scene -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
                -format end -digits 1 >> $out
        }
    }
    puts "spare: wrote $out"
}
