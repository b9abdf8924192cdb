# Probe-lane partition, release 1.0 (1.066 GHz): modes and port budgets

[[mode]]
name = "func"
sdc = ["constraints/mrtf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrtf_lane_shift.sdc"]

# port budgets of the partition: the top's plus 160 ps for its port buffer, wire, repeater and hold buffers
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "col*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "sel*"
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "res*"
input_ns = [0.0, 0.630]
output_ns = [0.0, 0.535]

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
