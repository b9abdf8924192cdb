# Top placement picture

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(TOP_BUILD_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $build_dir/views/mrtf_lane.lef
read_def $build_dir/7_place.def

# draw cells, partitions and pins without the grid
save_image -width 2200 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $build_dir/7_place.png
puts "picture: wrote $build_dir/7_place.png"
