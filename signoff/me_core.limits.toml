# switched partition (VDD_ME): the search datapath and all 13 SRAMs
kind = "block"
kit = "ihp-sg13g2"

# twice the estimate of 27,000 switched cells
cells = 54000

# 2% at 1.25 times the workload's power is 1.6% at its power, shared with the top
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# the partition fills the top's core below the always-on strip
[[goal]]
figure = "die_area_um2"
max = 5857000
