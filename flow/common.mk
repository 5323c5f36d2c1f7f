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
export MACRO_HALO = 40
export LANE_CHANNEL = 20
# Routing channel between the bank columns of the top, where the wires of
# the upper banks climb: an SRAM blocks met1 to met4, and met2 and met4 are
# the only vertical layers. With the two halos of 40 um between columns,
# global routing of r31 found 1,802 nets crossing the foot of the bank rows
# against 1,219 vertical tracks, and with 240 um channels and the bank
# controllers beside their banks (r32) the channel between the shadow
# columns still overflowed (runs/r32_bank_channels.rst). The controllers
# now stand in the avenue, so that only the SRAMs' pins climb, about 1,300
# nets at the foot of the bank rows at about 2.5 tracks a micron; channels
# of 340 um, free of rows, give the four vertical channels 760 um. The
# lane's width follows, since the lane row is as wide as the bank columns.
export BANK_CHANNEL = 340
# The same, between the outer bank columns and the die's west and east
# edges: with a halo of 40 um there, r33 overflowed at the west edge of the
# shadow banks, whose west faces hold port 0's address and control pins
export BANK_EDGE = 100
# Strip of rows between the facing pin faces of a pair of banks
export STRIP_WIDTH = 26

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
