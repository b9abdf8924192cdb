# Top global placement

source flow/top/settings.tcl

read_corner SS
read_db $build_dir/4_ports.odb
read_sdc $sdc_dir/mrtf_top_func.sdc
set_parasitics
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# place
# The partitions and their halos are fixed, so the logic takes the channels, the strip and the two row ends.
# A high target density keeps each unit together near its pins rather than spread over every channel.
global_placement -density 0.7 -skip_io -timing_driven
report_design_area

stage_done 5_global_place
