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
# The top's free area is 55% full once placed. Scan twins aside, taps and
# repair added 31% to the synthesized area in the placed run with scan,
# where setup was missed by 5.2 ns. The front-end band below the lanes and the hub avenue above
# them share the height that this leaves.
export TARGET_UTILIZATION = 0.55
export CELL_GROWTH = 1.31
export FRONT_END_SHARE = 0.6
export KEEPOUT_SIZE = 350
export SRAM_ROW_HALO = 10
export MACRO_PLACEMENT_TCL = flow/scripts/macros.tcl
export POST_PDN_TCL = flow/scripts/pdn_banks.tcl

# Layers and pins: met1 to met5, power straps on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export IO_PLACER_H = met3
export IO_PLACER_V = met2 met4

# Placement
# The front end, the AXI registers, the control and the south port
# buffers are held below the lanes and the camera column during global
# placement; the hook buffers the ports itself for that, and the region goes
# again before the scan chains are stitched. Timing-driven placement keeps
# no buffers of its own, since these would join no region and be pushed out
# of it, far from their nets; repair buffers after the regions are gone.
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = flow/scripts/regions.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/regions_end.tcl
