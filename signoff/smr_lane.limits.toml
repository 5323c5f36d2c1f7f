# Verden-SMR fragment lane: the specification's limits
kind = "block"
kit = "sky130hd"

# twice the lane's own estimate of 20,000 cells
cells = 40000

# 1% of the 3% drop limit is the lane's share
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.524
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# outline fixed at RTL freeze: the lane's placed cells at 60% of its area
[[goal]]
figure = "die_area_um2"
max = 1300000
