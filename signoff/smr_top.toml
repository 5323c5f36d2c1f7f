# Verden-SMR top level
include = "signoff/smr_top.limits.toml"
design = "design.json"

# The top bench takes a few minutes to build in Verilator
patience = 20

[files]
synth = "build/smr_top/synth/synth.v"
def = "build/smr_top/results/6_final.def"
gds = "build/smr_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/smr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/smr_top.shift.sdc"]

# SRAMs: run-time views without the pin transition limit and with input
# gate areas, and the project's own model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Lanes: views of the lane's own run
[[macro]]
name = "smr_lane"
lef = "build/smr_lane/views/smr_lane.lef"
gds = "build/smr_lane/views/smr_lane.gds"
lib = { slow = "build/smr_lane/views/smr_lane_slow.lib", fast = "build/smr_lane/views/smr_lane_fast.lib", typical = "build/smr_lane/views/smr_lane_typical.lib" }

# The kit gives the SRAM's address and mask pins a 0.04 ns transition limit
# that no cell meets at the slow corner and that lies at the edge of the
# SRAM's own tables. The SDC holds them to its design-wide limit, which a
# driver beside each pin meets.
[[timing.macro_pin]]
name = ["u_hub.u_*.u_sram.u_macro/addr0*", "u_hub.u_*.u_sram.u_macro/addr1*", "u_hub.u_*.u_sram.u_macro/wmask0*"]
reason = "kit limit of 0.04 ns that no cell meets; held to the SDC's 0.75 ns"

# Both reset pins are asynchronous and each has its two-register
# synchronizer; in shift mode scan_mode takes them straight from the pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized to clk on its own two registers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset pins bypass the synchronizers and are timed as ports"

# Scan flops and chains are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Scan ports in functional mode, south edge
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.3]

# Ports that the function leaves unused
[[allow]]
what = "unread_input"
names = ["vtx_data[0]", "vtx_data[1]", "vtx_data[2]", "vtx_data[3]", "vtx_data[4]", "vtx_data[5]", "vtx_data[6]", "vtx_data[7]",
         "vtx_data[32]", "vtx_data[33]", "vtx_data[34]", "vtx_data[35]", "vtx_data[36]", "vtx_data[37]", "vtx_data[38]", "vtx_data[39]",
         "vtx_data[64]", "vtx_data[65]", "vtx_data[66]", "vtx_data[67]", "vtx_data[68]", "vtx_data[69]", "vtx_data[70]", "vtx_data[71]",
         "vtx_data[100]", "vtx_data[101]", "vtx_data[102]", "vtx_data[103]", "vtx_data[104]", "vtx_data[105]", "vtx_data[106]",
         "vtx_data[107]", "vtx_data[108]", "vtx_data[109]", "vtx_data[110]", "vtx_data[111]", "vtx_data[112]", "vtx_data[113]",
         "vtx_data[114]", "vtx_data[115]", "vtx_data[116]", "vtx_data[117]", "vtx_data[118]", "vtx_data[119]", "vtx_data[120]",
         "vtx_data[121]", "vtx_data[122]", "vtx_data[123]", "vtx_data[124]", "vtx_data[125]", "vtx_data[126]", "vtx_data[127]"]
reason = "each coordinate enters as sat18(x >> 8), so its low 8 bits are never read, and bits 127:100 of the vertex beat are reserved and ignored (doc/interface.rst, vertex stream)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[3]",
         "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-aligned and at most 18 bits wide, so the byte offset, the top byte lane's strobe and write data above bit 17 are never read"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access completes with OKAY; the block has no slave error"

# Coverage exclusions
[[coverage.exclude]]
module = "smr_recip"
text = ["else if (estimate > 18'h10000)"]
reason = "every 15-bit mantissa gives an estimate of 32769 to 65524 with the fixed coefficient table (exhaustive sweep of the reference model's formula), so the upper clamp of the reciprocal never acts"

[[coverage.exclude]]
module = "smr_lane_fragment"
text = ["else if (base_u > 9'sd127)"]
reason = "u saturates at 32767 before the footprint, so base_u = (u - 128) >> 8 is at most 127 and the clamp of x0 to column 127 never acts"

[[coverage.exclude]]
module = "smr_lane_setup"
text = ["end else if (state == HALF && head_valid) begin"]
reason = "the front end sends the second beat of a pass-2 triangle exactly when it sent the first, in the next broadcast slot, so a first beat is never followed by a beat of another kind"

[[coverage.exclude]]
module = "smr_fe_transform"
text = ["if (shifted < -15'sd8192)", "else if (shifted > 15'sd8191)"]
reason = "with W_NEAR at least 0x100, as the register requires, the reciprocal's exponent is at least 8 and its estimate at most 65524, so (cx * q) >> 34 lies within -8191 to 8190 for every 18-bit camera row and the screen clamp never acts"

[[coverage.exclude]]
module = "smr_hub_phase"
text = ["default: begin"]
reason = "phase_q holds one of the five named phases from reset on, so the three spare codes of its 3-bit encoding never occur"
