# Probe-lane partition, wide-memory version of the 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"

# planned size: twice the estimate of 26,000 placed instances
cells = 52000

[limits]
# share of the 3% static drop left to the partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.834
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# outline at 52% utilization: placed standard cells with taps over the core less the SRAMs
[[goal]]
figure = "die_area_um2"
max = 11737

# power at the workload, measured on the lane that probes most, on the generated SRAM model
[[goal]]
figure = "power_mw"
max = 12.0
