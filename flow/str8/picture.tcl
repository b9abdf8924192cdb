# STRING8 ECO picture

set platform_dir $::env(PLATFORM_DIR)
set level $::env(STR8_LEVEL)
set eco_dir $::env(STR8_DIR)
set picture $::env(STR8_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
if {$level eq "lane"} {
    read_lef $platform_dir/lef/fakeram_256x64.lef
    read_def $eco_dir/mrtf_lane.def
    set width 440
} else {
    read_lef $eco_dir/views/mrtf_lane.lef
    read_def $eco_dir/mrtf_top.def
    set width 1100
}

# keep only the change and its registers
# Every other cell is taken out of this session's copy, and every wire is left out, so that the new cells
# show beside the key, page-bound and broadcast registers that they feed.
set half [expr {1500 * [[ord::get_db_block] getDbUnitsPerMicron] / 1000}]
set kept {string8_* u_keys.out_words* u_prune.page_m* u_broadcast.source_data* u_pstat.low_type*}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set keep 0
    foreach pattern $kept {
        if {[string match $pattern $name]} { set keep 1 }
    }
    if {!$keep} {
        odb::dbInst_destroy $inst
        continue
    }

    # mark each cell of the change with a box of 3 um, since a cell alone is under a pixel wide
    if {[string match string8_* $name]} {
        set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        odb::dbBlockage_create [ord::get_db_block] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
}
save_image -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} \
    $picture
puts "picture: wrote $picture"
