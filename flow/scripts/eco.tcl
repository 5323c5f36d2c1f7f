# Post-route repair

# The antenna repair of detailed routing comes after every timing repair, and
# on the routed top of r12 its buffers and diodes left 1,208 pins over the
# 0.75 ns slew limit and 9 drivers over their capacitance. This stage repairs
# slew, capacitance, setup and hold on the extracted routes and routes the
# nets that changed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Extract the routes of each corner with its own rules
source flow/scripts/corner_parasitics.tcl
puts "eco: cut resistances in ohms: [join [apply_cut_resistances $::env(RCX_CUT_LEF)] {, }]"
corner_parasitics 5_4_eco_before
report_worst_slack -max
report_worst_slack -min
puts "eco: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Repair on the extracted routes, without the margins of the earlier
# stages, so that only real violations move cells. With the margins, r13
# took 3,958 buffers and 15,430 nets to route again, and detailed routing
# did not converge. Only new and resized cells move, and only the nets
# whose pins changed or moved are routed again (flow/scripts/eco_round.tcl).
source flow/scripts/eco_round.tcl
eco_begin
repair_design
# A level may keep a setup margin here (ECO_SETUP_MARGIN, ns), where its
# sign-off reads a little worse than this extraction
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold
set changed [eco_end [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]]
puts "eco: $changed nets routed again"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result on a fresh extraction of each corner
corner_parasitics 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
puts "eco: after, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
