# Final report on each corner's own parasitics

# The flow's final report extracts the routes once, with RCX_RULES, and
# reads that one SPEF into every corner, so its hold figure at the fast
# corner rests on the slow corner's wires. Here each corner is extracted
# with its own rules and read into that corner alone, and the report and
# its figures (finish__timing__*, which the flow gate reads) are made again.
source flow/scripts/corner_parasitics.tcl
source flow/scripts/timing_modes.tcl
if {[info exists ::env(SHIFT_SDC)]} { timing_modes $::env(RESULTS_DIR)/6_1_fill.sdc }
puts "final_corners: cut resistances in ohms: [join [apply_cut_resistances $::env(RCX_CUT_LEF)] {, }]"
corner_parasitics 6_report
report_metrics 6 "finish"
report_worst_slack -max
report_worst_slack -min
report_shift_hold
