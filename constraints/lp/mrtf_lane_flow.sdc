# mrtf_lane, layout runs, release 1.5

# The layout reads the func constraints with scan_en left free, so that the shift paths into the SI pins are
# timed at the core clock and get hold repair, and scan_en gets a buffer tree. Sign-off holds scan_en in each mode.
source constraints/lp/mrtf_lane_func.sdc
unset_case_analysis [get_ports scan_en]

# scan enable
set_input_delay {*}$outside -max 400 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
