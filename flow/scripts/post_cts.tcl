# Timing repair after the clock tree

# Read the constraints again, so that port budgets follow the tree's latency
source flow/scripts/timing_modes.tcl
timing_modes $::env(LEVEL_SDC)
estimate_parasitics -placement

# Lane clock pins in step with the top's registers
if {$::env(DESIGN_NAME) eq "smr_top"} {
    source flow/scripts/lane_clock_latency.tcl
}

# Repair setup and hold at both corners
source flow/scripts/pad_ties.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_shift_hold
