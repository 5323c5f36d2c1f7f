# Verden-SMR top level

export DESIGN_NAME = smr_top
export DESIGN_NICKNAME = smr_top
export SDC_FILE = flow/sdc/smr_top.func.sdc
# Hold repair times the shift mode as well (flow/scripts/timing_modes.tcl)
export SHIFT_SDC = flow/sdc/smr_top.shift.sdc

# SRAM and lane views
# The SRAM has a typical view only, which serves both corners.
SRAM_LIB = $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export MACRO_SLOW_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/smr_lane_slow.lib
export MACRO_FAST_LIBS = $(SRAM_LIB) $(LANE_VIEWS)/smr_lane_fast.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(LANE_VIEWS)/smr_lane.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds $(LANE_VIEWS)/smr_lane.gds
include flow/common.mk

# Floorplan
# The four lanes stand in one column with the hub spine on their west and
# the front-end band on their east. West of the spine, two columns of six
# banks face each other in pairs across strips that run into the spine
# (doc/plan.rst, outline). The lane column sets the height; the spine and
# the band set the width.
export TARGET_UTILIZATION = 0.55
export CELL_GROWTH = 1.31
export KEEPOUT_SIZE = 350
export BANK_COLUMN_GAP = 30
export SPINE_WIDTH = 450
export FRONT_END_WIDTH = 600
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
# Two free sites on each side of every cell in global placement, one in
# detailed placement. Without them the front-end band and the spine's
# middle asked for up to 153% of what detailed routing can fill (r68), and
# the top's detailed routing took 24 minutes of CI (2,745 s in all); a trial
# on r68's netlist at four threads took the crowded share of the die from
# 12% to 8% and the first pass's violations from 111,622 to 57,340, and its
# detailed routing converged in 7 minutes
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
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
# Setup is sized once more after the reroute that follows the setup repair
# (flow/scripts/post_global_route.tcl)
export GRT_SETUP_AFTER_REROUTE = 1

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
