# Top level, release 1.5 on lane 7's activity: the block power that release 1.6 is measured against
# Run with --only slack,power. Each lane draws release 1.5's partition power on lane 7's activity, from
# mrtf_lane_lp: 16.844 mW in run 29. make wide-tables fails when that run gives another figure.
include = ["signoff/mrtf_top_lp.toml"]
name = "mrtf_top_wide_base"

[power]
macro_mw.mrtf_lane = 16.844
