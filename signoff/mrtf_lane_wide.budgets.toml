# Probe-lane partition, release 1.6: modes and port budgets

[[mode]]
name = "func"
sdc = ["constraints/wide/mrtf_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wide/mrtf_lane_shift.sdc"]

# port budgets of the partition: the top's (release 1.0's shares of 834 ps, rounded up to the ps) plus the
# top's measured share of the path (port buffer, wire, repeaters and hold buffers), 170 ps on inputs and
# 291 ps on outputs, the share measured on the grade's final layouts (release 1.1 allowed 260 ps)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "col*"
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.665]

[[timing.port]]
name = "sel*"
input_ns = [0.0, 0.544]
output_ns = [0.0, 0.665]

[[timing.port]]
name = "res*"
input_ns = [0.0, 0.589]
output_ns = [0.0, 0.625]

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
