# top level: always-on strip (VDD) with me_core below it
kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 4,000 always-on cells
cells = 8000

# 2% at 1.25 times the workload's power is 1.6% at its power, shared with me_core
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# stream ports on the west and east edges
[[timing.port]]
name = ["ref_*", "tile_*", "mv_*", "stat_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# other synchronous ports, which the specification does not budget, get half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_block_cycles"
max = 240

[[goal]]
figure = "bench_max_latency_cycles"
max = 720

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline at RTL freeze: 53% utilization over both levels (cells and SRAMs),
# near 2:1 with the long side east-west
[[goal]]
figure = "die_area_um2"
max = 6364000
