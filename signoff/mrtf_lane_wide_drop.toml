# Probe-lane partition, release 1.6: the static drop at full probe rate, run with --only power,ir
include = ["signoff/mrtf_lane_wide.toml"]
name = "mrtf_lane_wide_drop"

# The workload's average understates the current of a stretch in which the lane probes every cycle, so
# the drop is also read with each macro clocked in every cycle, its clock pin's 3.23 mW and its leakage
# (3.36 mW), on top of its own.
[power]
macro_mw.fakeram7_256x256 = 3.36
