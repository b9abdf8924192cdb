# Top level, release 1.6: the static drop at full probe rate, run with --only power,ir
include = ["signoff/mrtf_top_wide.toml"]
name = "mrtf_top_wide_drop"

# The workload's average understates the current of a stretch in which every lane probes each cycle, so
# the drop is also read with each macro clocked in every cycle (3.36 mW). Each lane then draws release 1.5's
# partition power on lane 7's activity, 16.844 mW (mrtf_lane_lp, run 29), which is more than release 1.6's
# logic with both macros at 3.36 mW is estimated to draw (about 14.9 mW). make wide-tables fails when it
# would draw more than this.
[power]
macro_mw.mrtf_lane = 16.844
