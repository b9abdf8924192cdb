# Top level, release 1.5: modes and port budgets of the 1.2 GHz grade

[[mode]]
name = "func"
sdc = ["constraints/lp/mrtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lp/mrtf_top_shift.sdc"]

# scan ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# In shift the functional ports keep their func budgets, so that their paths stay timed, here release 1.0's shares of 834 ps
[[timing.port]]
name = "lane*_col*"
modes = ["shift"]
input_ns = [0.0, 0.374]
output_ns = [0.0, 0.374]

[[timing.port]]
name = "lane*_sel*"
modes = ["shift"]
input_ns = [0.0, 0.374]
output_ns = [0.0, 0.374]

[[timing.port]]
name = "lane*_res*"
modes = ["shift"]
input_ns = [0.0, 0.419]
output_ns = [0.0, 0.334]

[[timing.port]]
name = "pstat*"
modes = ["shift"]
input_ns = [0.0, 0.419]
output_ns = [0.0, 0.374]

[[timing.port]]
name = "skip*"
modes = ["shift"]
input_ns = [0.0, 0.419]
output_ns = [0.0, 0.374]

# In func the chain ends carry no functional data and are given a nominal 50 ps outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.050]
