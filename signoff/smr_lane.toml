# Fragment lane
include = "signoff/smr_lane.limits.toml"
design = "designs/smr_lane.json"

[files]
synth = "build/smr_lane/synth/synth.v"
def = "build/smr_lane/results/3_place.def"
gds = "build/smr_lane/results/6_final.gds"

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
name = ["rst_n", "scan_in*", "cfg_*", "bcast_valid", "bcast_kind*", "bcast_data*", "lookup_open", "lk_grant", "lk_texels*", "dp_old*"]
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["bcast_ready", "lk_valid", "lk_mask*", "lk_prio*", "lk_footprint*", "dp_valid", "dp_bank", "dp_addr*", "dp_mask*", "dp_new*", "wr_*", "lane_eop", "scan_out*"]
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
