# Top level, release 1.5: the static drop at full probe rate, run with --only ir
include = ["signoff/mrtf_top_lp.toml"]
name = "mrtf_top_lp_drop"

# Each lane draws the power of the partition's drop configuration, in which each SRAM draws release 1.4's
# ungated 3.37 mW on top of its own: 43.833 mW in run 27, taken up to 43.9 mW. make lp-tables fails when the
# partition's drop run gives more than this.
[power]
macro_mw.mrtf_lane = 43.9
