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
module = "smr_lane_lookup"
text = ["issue <= reissue ? next_ptr(head) : head;", "pending <= reissue ? 3'd1 : 3'd0;"]
reason = "in the top lookup_open stays high until every lane's pass-2 marker has arrived, and a lane sends that marker only after its last lookup has retired, so a denial never meets closed lookups; the lane bench covers that case (gaps run)"

[[coverage.exclude]]
module = "smr_fe_transform"
text = ["if (shifted < -15'sd8192)", "else if (shifted > 15'sd8191)"]
reason = "with W_NEAR at least 0x100, as the register requires, the reciprocal's exponent is at least 8 and its estimate at most 65524, so (cx * q) >> 34 lies within -8191 to 8190 for every 18-bit camera row and the screen clamp never acts"

[[coverage.exclude]]
module = "smr_hub_phase"
text = ["default: begin"]
reason = "phase_q holds one of the five named phases from reset on, so the three spare codes of its 3-bit encoding never occur"
