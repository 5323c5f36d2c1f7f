# Verden-SMR top level: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size of the top, from its first synthesis at two pipes per lane
# (front end, hub with bank controllers and read-out, registers)
cells = 100000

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

# outline fixed at RTL freeze: four lanes of 1.278 mm2, twelve SRAMs with
# 40 um halos (4.547 mm2), the keep-out (0.1225 mm2), a free area that the
# top's placed cells of 1.465 mm2 fill to 55% (2.663 mm2), and about 1% for
# the core margin and the row grid
[[goal]]
figure = "die_area_um2"
max = 12600000

# near-square outline
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.87
max = 1.15
