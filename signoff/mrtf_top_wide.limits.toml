# Top level, wide-memory version of the 1.2 GHz grade: limits from the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 13,000 instances
cells = 26000

[limits]
# share of the 3% static drop left to the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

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

# Port budgets keep release 1.0's share of the cycle (420, 375 and 470 ps of 937.5 ps), because the
# neighbouring decode stage and result buffer are closed at the same clock.

# column ports
[[timing.port]]
name = "lane*_col*"
modes = ["func"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]

# selection ports
[[timing.port]]
name = "lane*_sel*"
modes = ["func"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]

# result ports
[[timing.port]]
name = "lane*_res*"
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 40.0]

# page-statistics port
[[timing.port]]
name = "pstat*"
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 44.8]

# skip port
[[timing.port]]
name = "skip*"
modes = ["func"]
input_pct = [0.0, 50.2]
output_pct = [0.0, 44.8]

# neighbouring drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# rows taken per cycle by the slowest lane in the workload
[[goal]]
figure = "bench_lane_rows_per_cycle"
min = 0.99

# cycles from a row's last key-column beat to its result
[[goal]]
figure = "bench_row_latency_cycles"
max = 14

# cycles from a page's last statistics beat to its decision
[[goal]]
figure = "bench_page_latency_cycles"
max = 6

# outline: partitions at 52% in two staggered rows with 12 um channels, at 2.2:1
[[goal]]
figure = "die_area_um2"
max = 144500

# power at the workload: eight lanes at 12.0 mW and the top's own logic, on the generated SRAM model
[[goal]]
figure = "power_mw"
max = 104
