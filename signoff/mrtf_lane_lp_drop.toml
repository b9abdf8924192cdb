# Probe-lane partition, release 1.5: the static drop at full probe rate, run with --only ir
include = ["signoff/mrtf_lane_lp.toml"]
name = "mrtf_lane_lp_drop"

# The workload's average understates the current of a stretch in which the lane probes every cycle, so
# the drop is also read with each SRAM drawing release 1.4's ungated power (3.37 mW) on top of its own.
[power]
macro_mw.fakeram_256x64 = 3.37
