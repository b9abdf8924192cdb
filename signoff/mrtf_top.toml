# Top level
include = "signoff/mrtf_top.limits.toml"
design = "designs/mrtf_top.json"

[files]
synth = "build/flow-top/synth.v"
def = "build/flow-top/7_place.def"
gds = "build/flow-top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrtf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "mrtf_lane"
lef = "build/flow-top/views/mrtf_lane.lef"
gds = "build/flow/mrtf_lane/final.gds"
lib = { slow = "build/flow-top/views/mrtf_lane_SS.lib", typical = "build/flow-top/views/mrtf_lane_TT.lib", fast = "build/flow-top/views/mrtf_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout database"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset enters asynchronously and is synchronized by two stages"

# scan ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# In shift the functional ports keep their func budgets, so that their paths stay timed
[[timing.port]]
name = "lane*_col*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "lane*_sel*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "lane*_res*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "pstat*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "skip*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]
