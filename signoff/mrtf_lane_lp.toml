# Probe-lane partition, release 1.5: the low-power version of the 1.2 GHz grade, built on the updated kit
# from synthesis on
include = ["signoff/mrtf_lane_lp.limits.toml", "signoff/mrtf_lane.common.toml",
           "signoff/mrtf_lane_lp.budgets.toml", "signoff/kit_update.toml"]
design = "designs/mrtf_lane_lp.json"

# Release 1.4's RTL and bench with the low-power patches and the bench's own cases; release 1.4's budgets,
# with the SRAM's checks derated. The layout is release 1.5's own, with spare islands by release 1.3's stage.
[vars]
kit = "build/kit"
synth = "build/lp/flow/mrtf_lane/synth.v"
def = "build/lp/spare/mrtf_lane/mrtf_lane.def"
gds = "build/lp/spare/mrtf_lane/mrtf_lane.gds"
start = "build/keybits/mrtf_lane/mrtf_lane.def"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# Release 1.5 drops into release 1.4's footprint: its final partition is the start.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4's partition in the same footprint and pins"
