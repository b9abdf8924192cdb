# Top level, release 1.4 on lane 7's activity: the block power that release 1.5 is measured against
# Run with --only power. Each lane draws release 1.4's partition power on lane 7's activity, from
# mrtf_lane_lp_base: 35.648 mW in run 27. make lp-tables fails when that run gives another figure.
include = ["signoff/mrtf_top_keybits.toml"]
name = "mrtf_top_lp_base"

[power]
macro_mw.mrtf_lane = 35.648
