# Fragment lane

export DESIGN_NAME = smr_lane
export DESIGN_NICKNAME = smr_lane
export SDC_FILE = flow/sdc/smr_lane.func.sdc
include flow/common.mk

# Floorplan
# The lane is 60% full once placed. Taps and repair added 5% to the
# synthesized area in the first placed run. Four lanes stand in one column
# of the top, so the lane's height is a quarter of the top's lane column
# less the channels of 20 um between the lanes, and its width follows from
# the area (doc/plan.rst, outline).
export LANE_HEIGHT = 880
export TARGET_UTILIZATION = 0.60
export CELL_GROWTH = 1.05

# Layers and pins: met1 to met4, power on met4 for the top's met5 to join
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2 met4

# Placement: the port buffers are kept from repair once placement has
# sized them, and a port that timing-driven placement left without one
# gets it back there. The buffers stay by their logic: buffered before
# placement and moved to their pins (r19, r20), the late bcast_valid
# crossed the lane behind them and placed setup fell from -0.46 to -1.39 ns,
# and without the placement's own buffers (r21) to -2.07 ns.
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = flow/scripts/lane_regions.tcl
export POST_RESIZE_TCL = flow/scripts/lane_port_buffers.tcl
# The configuration inputs are static through a render, and their buffers
# move to their pins: left by their logic, cfg_bias[14] drove 0.27 pF of
# wire from its pin with a slew of 1.15 ns, and sign-off read -0.035 ns
# there (r36)
export PORT_BUFFERS_AT_PINS = cfg_*

# Global routing: derating of the lower layers
export ROUTING_ADJUSTMENTS = met1 0.6 met2 0.45 met3 0.2 met4 0.15

# Repair: setup aims 0.15 ns past zero, since the lane of the rate RTL,
# 2.3 mm tall, lost 0.2 ns from the tree to global routing and 0.3 ns more
# on the extracted routes
export SETUP_SLACK_MARGIN = 0.15
# The post-route repair keeps 0.3 ns: sign-off read -0.035 ns on the
# input port path from cfg_bias[14] where the repaired routes read
# +0.113 ns (r36), since the port drives a long wire to its buffer by the
# logic, and the slew there comes out higher at sign-off
export ECO_SETUP_MARGIN = 0.3
# Slew keeps a margin for the antenna repair's cells after it, and for
# port nets that run from the pin to a buffer by its logic: sign-off found
# four pins at 1.502 ns (limit 1.5) behind antenna cells on that lane, and
# 1.507 ns on the 933 um net from cfg_bias[10] with a diode on it in r18
export SLEW_MARGIN = 35
