# Post-route repair of the top (laypnr)
#
# Slew, capacitance and setup are repaired on extracted routes with the
# kit's rules for the slow corner, and only the nets that change are
# routed again, in rounds that laypnr's repair_routed_timing undoes where
# they lose. That command extracts with one rules file and times every
# corner on it, so it repairs no hold: hold follows in a round of its own
# on each corner's own extraction (flow/scripts/corner_parasitics.tcl),
# where the fast corner has the kit's min rules, as in sign-off. The
# repair of flow/scripts/eco.tcl, in one round for everything, stalled in
# detailed routing in the lanes' pin channel on r35 and r40; here the
# router's time is bounded.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source tools/pnr_rc.tcl
source flow/scripts/timing_modes.tcl
timing_modes $::env(RESULTS_DIR)/5_1_grt.sdc
source flow/scripts/corner_parasitics.tcl
source flow/scripts/eco_round.tcl
puts "routed_repair: cut resistances in ohms: [join [apply_cut_resistances $::env(RCX_CUT_LEF)] {, }]"

# Each corner extracted with its own rules, and the figures of both. The
# hold rounds and the last slew round read the parasitics as sign-off
# extracts them, in OpenROAD (flow/scripts/rcx_parasitics.tcl). The clock
# trim and the setup rounds read laypnr's own extraction, with which
# repair_routed_timing extracts in its rounds: a trim chosen on sign-off's
# parasitics left that repair far more to mend (r72, runs/r70_r73_relayout.rst).
source flow/scripts/rcx_parasitics.tcl
proc routed_report {label {extract corner_parasitics}} {
    $extract 5_4_routed_repair_$label
    report_worst_slack -max
    report_worst_slack -min
    report_shift_hold
    puts "routed_repair: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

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

routed_report before

# The buffer pairs that earlier repairs left (flow/scripts/buffer_pairs.tcl)
# come out first, in the round of the clock trim. Then lane clock pins,
# early port registers, SRAM ports and registers whose inputs miss setup
# are trimmed on the extracted routes (flow/scripts/clock_trim.tcl), in
# rounds of their own, so that the setup repair sees the final clock: the
# cells go in, their nets are routed and extracted, and each cell is sized
# again on its wires
source flow/scripts/buffer_pairs.tcl
source flow/scripts/clock_trim.tcl
eco_begin
buffer_pairs_remove
clock_trim_insert
set changed [eco_end [list -droute_time_limit $route_limit -output_drc $::env(REPORTS_DIR)/5_4_routed_trim_drc.rpt]]
puts "routed_repair: clock trim, $changed nets routed again"
corner_parasitics 5_4_routed_repair_trim
eco_begin
clock_trim_tune
set changed [eco_end [list -droute_time_limit $route_limit -output_drc $::env(REPORTS_DIR)/5_4_routed_tune_drc.rpt]]
puts "routed_repair: clock trim sized on its routes, $changed nets routed again"

# Detailed routing ends with a few markers at the keep-out's edge that it
# cannot mend, and its router then rests (DRT-9976): later routing only
# counts, until the effort changes. On r66 repair_routed_timing therefore
# repaired nothing (RCX-0943: the route is far from closing) and the top
# stayed at -1.00 ns; a first round of repair_design and repair_timing
# with its own routing took it to -2.27 ns through detours around the
# congestion. At high effort the command runs, and undoes what routes
# worse.
set_effort high

# Every round that gains is kept (-all_gains): on r44 and r45 the repair
# stopped after its second round for too little gain, with 1,100 pins over
# the slew limit and setup 0.38 ns short
repair_routed_timing -all_gains -rounds $rounds -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $::env(RCX_RULES_slow)] \
    -route_args [list -droute_time_limit $route_limit -output_drc $::env(REPORTS_DIR)/5_4_routed_repair_drc.rpt]
routed_report repaired rcx_parasitics

# Hold on each corner's own extraction, with 0.05 ns in hand, in one round
# that places and routes only what it changes
eco_begin
repair_timing -hold -hold_margin 0.05
set changed [eco_end [list -droute_time_limit $route_limit -output_drc $::env(REPORTS_DIR)/5_4_routed_hold_drc.rpt]]
puts "routed_repair: hold round, $changed nets routed again"

# Slew and capacitance once more, on the routes extracted as sign-off
# extracts them, since the hold buffers drive wires of their own (r69: 239
# slew pins left in the flow's extraction, 303 at sign-off), with 5% of
# each limit in hand; then hold again on the changed nets. With 20% in hand
# on laypnr's extraction, the round of r70 put 882 buffers into 799 nets,
# and routing them took the router's whole time bound (1,500 s).
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
routed_report held rcx_parasitics
eco_begin
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set changed [eco_end [list -droute_time_limit $route_limit -output_drc $::env(REPORTS_DIR)/5_4_routed_slew_drc.rpt]]
puts "routed_repair: slew round, $changed nets routed again"
rcx_parasitics 5_4_routed_repair_slew
eco_begin
repair_timing -hold -hold_margin 0.05
set changed [eco_end [list -droute_time_limit $route_limit -output_drc $::env(REPORTS_DIR)/5_4_routed_hold2_drc.rpt]]
puts "routed_repair: second hold round, $changed nets routed again"
check_antennas -report_file $::env(REPORTS_DIR)/routed_repair_antennas.log
puts "routed_repair: [finish_route] markers left after finish_route"
source flow/scripts/fill_holes.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
routed_report after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
