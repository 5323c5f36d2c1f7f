# Slew and capacitance once more on the global routes. The flow repairs
# them before its setup repair, whose chains of inverters on long nets then
# break the limits again: the routed top of r36 had 999 pins over the slew
# limit by the flow's own extraction, most behind such chains, on the
# broadcast nets along the lanes' south faces. A level asks for this round
# with GRT_REPAIR_AFTER_TIMING.
if {[info exists ::env(GRT_REPAIR_AFTER_TIMING)] && $::env(GRT_REPAIR_AFTER_TIMING)} {
    global_route -start_incremental
    repair_design_helper
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "post_global_route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"
}

# Antenna repair on the global routes

# Repair with a margin, since the macro views carry gate areas only for
# their inputs and the routes change again in detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
