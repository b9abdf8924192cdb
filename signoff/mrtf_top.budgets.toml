# Top level, release 1.0 (1.066 GHz): modes and port budgets

[[mode]]
name = "func"
sdc = ["constraints/mrtf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrtf_top_shift.sdc"]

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

# In func the chain ends carry no functional data and are given a nominal 50 ps outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.050]
