# Verden-SMR top level: the specification's limits
kind = "block"
kit = "sky130hd"

# twice the top's own estimate of 30,000 cells
cells = 60000

# 3% of 1.8 V shared between levels: 2% here, 1% in a lane
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

# the SRAMs have no power model
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.524
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 19.048
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# vertex stream, south edge
[[timing.port]]
name = ["vtx_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# tile stream, east edge
[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# AXI4-Lite, south edge, on the divided clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

# interrupt and AXI clock phase, south edge
[[timing.port]]
name = ["irq", "axi_phase"]
modes = ["func"]
output_ns = [0.0, 4.3]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# sustained rate over the reference tile's two-pass render
[[goal]]
figure = "bench_fragments_per_cycle"
min = 5.0
