# Setup repair before legalization

# Repair setup with ideal clocks once the cells stand near their final
# places, so that the placed netlist carries the sizing and buffering that
# repair would otherwise make only behind the clock tree. Hold waits for
# the tree.
source flow/scripts/pad_ties.tcl
estimate_parasitics -placement
repair_timing_helper -setup
puts "place_repair: setup repaired before detailed placement"
