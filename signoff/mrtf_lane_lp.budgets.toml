# Probe-lane partition, release 1.5: modes and port budgets of the 1.2 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/lp/mrtf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lp/mrtf_lane_shift.sdc"]

# port budgets of the partition: the top's (release 1.0's shares of 834 ps, rounded up to the ps) plus the
# top's measured share of the path (port buffer, wire, repeaters and hold buffers), 170 ps on inputs and
# 260 ps on outputs
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "col*"
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.634]

[[timing.port]]
name = "sel*"
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.634]

[[timing.port]]
name = "res*"
input_ns = [0.0, 0.589]
output_ns = [0.0, 0.594]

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
