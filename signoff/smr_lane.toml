# Fragment lane
include = "signoff/smr_lane.limits.toml"
design = "designs/smr_lane.json"

[files]
synth = "build/smr_lane/synth/synth.v"
def = "build/smr_lane/results/6_final.def"
gds = "build/smr_lane/views/smr_lane.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/smr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/smr_lane.shift.sdc"]

# Lane budgets: every port is registered on both sides of the avenue, so
# 5.4 ns of the period lies outside the lane (the other side's 4.1 ns and
# about 1.0 ns of wire)
[[timing.port]]
name = ["scan_in*", "cfg_*", "bcast_kind*", "bcast_data*", "lookup_open", "lk_grant", "lk_texels*", "dp_old*"]
modes = ["func"]
input_ns = [0.0, 5.4]

# The top drives each lane's rst_n from a reset pipeline register of the
# lane's own, so the release takes little of the period outside the lane,
# and the lane's reset tree, 2.3 mm tall, keeps the rest
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

# The top returns the four lanes' joined bcast_ready on bcast_valid in the
# same cycle, so the lane keeps 2.7 ns for bcast_valid into its FIFO control
# and 1.7 ns for bcast_ready, a register output
[[timing.port]]
name = ["bcast_valid"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["bcast_ready"]
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["lk_valid", "lk_mask*", "lk_footprint*", "dp_valid", "dp_bank", "dp_addr*", "dp_mask*", "dp_new*", "wr_*", "lane_eop", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.4]

# The top ties lane_id to constants
[[timing.port]]
name = ["lane_id*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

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
reason = "the broadcast protocol follows every beat of kind 1 with its beat of kind 2, and the front end sends the second beat exactly when it sent the first, so a first beat is never followed by a beat of another kind"
