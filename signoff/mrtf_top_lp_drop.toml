# Top level, release 1.5: the static drop at full probe rate, run with --only ir
include = ["signoff/mrtf_top_lp.toml"]
name = "mrtf_top_lp_drop"

# The workload's average understates the current of a stretch in which every lane probes each cycle, so
# the drop is also read with each SRAM drawing at least release 1.4's ungated 3.37 mW. Each lane then draws
# release 1.4's partition power on lane 7's activity, 35.648 mW (mrtf_lane_lp_base, run 28), whose SRAMs
# draw 3.37 mW each and whose logic draws more than release 1.5's. make lp-tables fails when release 1.5's
# logic with eight SRAMs at 3.37 mW would draw more than this.
[power]
macro_mw.mrtf_lane = 35.648
