# Probe-lane partition, release 1.4 on lane 7's activity: the power that release 1.5 is measured against
# Run with --only power. Release 1.4's own configuration takes lane 0's activity, and release 1.5 takes
# lane 7's, which probes most, so release 1.4's partition is measured here on lane 7 as well.
include = ["signoff/mrtf_lane_1200.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane_1200.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane_lp_base.json"

[vars]
kit = "build/kit"
synth = "build/keybits/ref/mrtf_lane/synth.v"
def = "build/keybits/mrtf_lane/mrtf_lane.def"
gds = "build/keybits/mrtf_lane/mrtf_lane.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"
