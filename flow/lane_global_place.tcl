# mrtf_lane global placement
source flow/lane_setup.tcl
open_stage 2_scan_swap

# place the cells
global_placement -timing_driven -density 0.62
report_design_area

save_stage 3_global_place
