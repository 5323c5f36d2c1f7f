# Timing repair after the clock tree

# Read the constraints again, so that port budgets follow the tree's latency
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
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
