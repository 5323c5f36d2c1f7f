# Settings shared by both levels

export PLATFORM = sky130hd
export NUM_CORES = 8

# Corners: slow for setup, fast for hold
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_FAST_LIBS)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)

# Floorplan
export OUTLINE_DIR = $(BUILD_DIR)
-include $(BUILD_DIR)/outline.mk
export IO_CONSTRAINTS = flow/scripts/pins.tcl
export PDN_TCL = flow/scripts/pdn.tcl

# Scan: flops are swapped after the floorplan and stitched by place after
# global placement
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export FLOW_SHIFT_PATHS = 1
# Macro halos and the channels between lanes. An SRAM's halo takes no
# rows, so the halos carry the wires along the strips between the banks.
export MACRO_HALO = 40
export LANE_CHANNEL = 20

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Clock tree: the tree is built first, and repair follows in the hook once
# the port budgets have been read again with the tree's latency
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
export PRE_CTS_TCL = flow/scripts/pad_ties.tcl
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export PRE_DETAIL_PLACE_TCL = flow/scripts/pad_ties.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Routed parasitics for timing at several corners in one session (the
# post-route repairs and the final report, flow/scripts/corner_parasitics.tcl):
# each corner from the kit's rules for it, with the kit's nominal cut
# resistances, as sign-off extracts them
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_slow = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_fast = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export RCX_RULES_typical = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
export POST_FINAL_REPORT_TCL = flow/scripts/final_corners.tcl
