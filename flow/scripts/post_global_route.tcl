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

# Setup once more on the rerouted global routes, by sizing alone. The
# flow's setup repair times the routes from before its own changes, and
# the reroute that follows leads nets round the congestion it made: on r67
# the top went from -0.72 ns in the repair's last row to -2.52 ns, on full
# adders of the setup unit's planes whose nets had been led round. Sizing
# takes no new tracks; a round that may also buffer reached -0.64 ns but
# raised the band's worst spot from 162% to 185% of what detailed routing
# can fill. A level asks for this round with GRT_SETUP_AFTER_REROUTE.
if {[info exists ::env(GRT_SETUP_AFTER_REROUTE)] && $::env(GRT_SETUP_AFTER_REROUTE)} {
    estimate_parasitics -global_routing
    report_worst_slack -max
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence {size swap} -verbose
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "post_global_route: setup sized once more on the rerouted routes"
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
