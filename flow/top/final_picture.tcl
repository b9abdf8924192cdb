# Top routed picture

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD_DIR)
set picture $::env(TOP_PICTURE)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $build_dir/views/mrtf_lane.lef
read_def $build_dir/11_final.def

# draw partitions, cells and the top's wires on M4 to M7
# The grid, fill and the lower layers are left out, which keeps the partitions, channels and the south pin
# strip legible and the file under 300 kB.
save_image -width 1100 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
    -display_option {Layers/V1 false} -display_option {Layers/V2 false} -display_option {Layers/V3 false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
    $picture
puts "picture: wrote $picture"
