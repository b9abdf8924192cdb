# Probe-lane partition
include = "signoff/mrtf_lane.limits.toml"
design = "designs/mrtf_lane.json"

[files]
synth = "build/flow/mrtf_lane/synth.v"
def = "build/flow/mrtf_lane/5_place/5_place.def"
gds = "build/flow/mrtf_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrtf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrtf_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout database"

# port budgets of the partition: the top's plus 80 ps for its port buffer and wire
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "col*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "sel*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "res*"
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.455]

# broadcast bus and reset, from registers in the top's channels
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]

# scan ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
