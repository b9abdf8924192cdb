# mrtf_lane routed picture
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(LANE_BUILD)
set picture $::env(LANE_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $build_dir/8_final/8_final.def

# draw cells, SRAMs and the wires on M4 to M6
# The grid, fill and the lower layers are left out, which keeps the picture legible and
# under 300 kB.
save_image -width 440 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/V1 false} -display_option {Layers/V2 false} -display_option {Layers/V3 false} \
    $picture
puts "picture: wrote $picture"
