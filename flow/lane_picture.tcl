# mrtf_lane placement picture
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(LANE_BUILD)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_def $build_dir/5_place/5_place.def

# draw cells, SRAMs and pins without the grid
save_image -width 1600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $build_dir/5_place/5_place.png
puts "picture: wrote $build_dir/5_place/5_place.png"
