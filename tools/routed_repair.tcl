# Post-route repair of the top (laypnr)
#
# Slew, capacitance, setup and hold are repaired on extracted routes with
# the kit's rules for the slow corner (RCX_RULES), and only the nets that
# change are routed again, in rounds that laypnr undoes where they lose.
# The repair of flow/scripts/eco.tcl stalled in detailed routing in the
# lanes' pin channel on r35 and r40; here the router's time is bounded.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source tools/pnr_rc.tcl
set_propagated_clock [all_clocks]

proc routed_report {label} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_routed_repair.spef
    write_spef $spef
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    report_worst_slack -max
    report_worst_slack -min
    puts "routed_repair: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
routed_report before

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set route_limit [expr {[info exists ::env(ECO_ROUTE_SECONDS)] ? $::env(ECO_ROUTE_SECONDS) : 1800}]
# Rounds of repair on top of the tool's own extra rounds (ECO_ROUNDS): on
# r42 each round mended about 20 slew pins, and the repair ended at its cap
# of rounds with 832 left
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
# Cell area counts for little here, since the top's rows are less than a
# third full: with the default price of area, the repair of r54 stopped
# after two rounds at -1.42 ns because further steps cost more area than
# they were worth
set_opt_config -area_per_period 20

# Every round that gains is kept (-all_gains): on r44 and r45 the repair
# stopped after its second round for too little gain, with 1,100 pins over
# the slew limit and setup 0.38 ns short
repair_routed_timing -all_gains -rounds $rounds -setup_margin $setup_margin -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -droute_time_limit $route_limit -output_drc $::env(REPORTS_DIR)/5_4_routed_repair_drc.rpt]
check_antennas -report_file $::env(REPORTS_DIR)/routed_repair_antennas.log
puts "routed_repair: [finish_route] markers left after finish_route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
routed_report after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
