# Verden-SMR top level

export DESIGN_NAME = smr_top
export DESIGN_NICKNAME = smr_top
export SDC_FILE = flow/sdc/smr_top.func.sdc

# SRAM and lane views
# The SRAM has a typical view only, which serves both corners.
SRAM_LIB = $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export MACRO_SLOW_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/smr_lane_slow.lib
export MACRO_FAST_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/smr_lane_fast.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(LANE_VIEWS)/smr_lane.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $(LANE_VIEWS)/smr_lane.gds
include flow/common.mk

# Floorplan
# Three bank columns (two of shadow banks, the camera column under the
# keep-out) stand above the row of four lanes, which is as wide as they are,
# so that the die has no column that only the hub's logic fills; the
# unrotated shadow banks beside the lane row of r12 to r14 left 77% of the
# free area empty (runs/r14_top.rst). The front-end band below the lanes
# holds the front end, the AXI registers and the control: their placed area
# in r14 (about 0.53 mm2) at the target utilization needs about 0.96 mm2,
# 420 um of the lane row's width besides the pin channel. The hub avenue
# keeps its height of the r10 outline below the camera column, and is
# taller by the keep-out below the shadow columns. The free area then comes
# to what the target needs. The band was sized from r14; the front end of
# the rate RTL holds about 72,000 of the top's cells, and in a band of
# 450 um it overflowed global routing across its whole width (r32, up to
# twice the horizontal tracks of a 200 um tile): at 700 um it has about
# 2 mm2, near what its placed area needs at the target.
export TARGET_UTILIZATION = 0.55
export CELL_GROWTH = 1.31
export FRONT_END_HEIGHT = 700
# The avenue holds the whole hub with the bank controllers since r33, and
# its horizontal tracks overflowed by about a quarter under the shadow
# columns at 225.76 um: 400 um
export AVENUE_HEIGHT = 400
export KEEPOUT_SIZE = 350
export SRAM_ROW_HALO = 10
export MACRO_PLACEMENT_TCL = flow/scripts/macros.tcl

# Layers and pins: met1 to met5, power straps on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export IO_PLACER_H = met3
export IO_PLACER_V = met2 met4

# Placement
# The front end, the AXI registers, the control and the south port
# buffers are held in the band below the lanes during global
# placement; the hook buffers the ports itself for that, and the region goes
# again before the scan chains are stitched. Timing-driven placement keeps
# no buffers of its own, since these would join no region and be pushed out
# of it, far from their nets; repair buffers after the regions are gone.
# Density 0.62 lies a little above the free area's target use, so that the
# placer can reach it in the regions
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = flow/scripts/regions.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/regions_end.tcl

# Setup repair with ideal clocks before detailed placement, as the clock
# tree stage repairs after the tree
export PRE_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl

# Scan: each chain runs up one half of a column of the die and back down
# the other, so that both its ends lie by its ports on the south edge
export SCAN_COLUMNS = 1

# Wire parasitics
# Sign-off extracts the slow corner with the kit's rules for it, which read
# about 6% more capacitance and 38% more resistance than the platform's
# rules; on the routed top of r36 the flow's extraction found 999 pins over
# the slew limit, an extraction with the kit's rules 1,455 and sign-off
# 1,340. The post-route repair and the final report extract with the kit's
# rules. The estimates before routing keep the platform's values: with the
# kit's rules there (r41), repair at placement added 44,272 buffers against
# 35,835, global routing ended with twice the overflow in the front-end band
# under the lanes, and detailed routing did not converge.
override export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Repair
# Setup repair aims 0.3 ns past zero: on the routed top of r12 the flow's
# own extraction read -0.27 ns on the path from pass_two into a depth path,
# where sign-off read -0.57 ns. Slew and capacitance keep a margin for the
# diodes and buffers that antenna repair adds after them: with 30% the whole
# sign-off run of r12 found 1,208 pins over the slew limit behind them.
export SETUP_SLACK_MARGIN = 0.3
export SLEW_MARGIN = 50
export CAP_MARGIN = 20
# On the global routes of r34 that margin found 26,733 nets over 0.375 ns,
# and the 24,419 buffers of their repair overflowed the routes that had
# just closed. There the repair keeps 20%: 2,066 nets, 2,159
# buffers on r35, whose extracted routes then had 768 slew misses.
export GRT_SLEW_MARGIN = 20
# The setup repair on the global routes builds chains of inverters that
# break the slew limit again, but one more round of slew and capacitance
# repair after it (GRT_REPAIR_AFTER_TIMING, flow/scripts/post_global_route.tcl)
# added 903 buffers and a sixth more overflow in the front-end band on r41;
# the post-route repair mends those nets instead
export GRT_REPAIR_AFTER_TIMING = 0

# Global routing: lighter derating than in the lane, since the front-end
# band under the lanes carries the broadcast buses in few tracks
export ROUTING_ADJUSTMENTS = met1 0.5 met2 0.4 met3 0.15 met4 0.1 met5 0.1

# SRAM inputs get a buffer beside the pin before global routing; the
# post-route repair is a stage of its own (the Makefile's ECO_smr_top)
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/sram_pin_buffers.tcl
# Lane inputs whose nets reach farther than this get a diode beside the pin
export LANE_DIODE_REACH = 400
# Rings of wire opened after detailed routing
export POST_DETAIL_ROUTE_TCL = tools/post_detail_route.tcl
# The post-route repair keeps a setup margin, as the lane's does, and
# bounds the router's time in it (s). With a margin of 0.3 ns it ended
# after two rounds on r44 (too little gain), at -0.37 ns; with 0.1 ns it
# ran 23 rounds on r42 and reached +0.12 ns.
export ECO_SETUP_MARGIN = 0.1
export ECO_ROUTE_SECONDS = 1500
export ECO_ROUNDS = 40
