# Post-route repair

# The antenna repair of detailed routing comes after every timing repair, and
# on the routed top of r12 its buffers and diodes left 1,208 pins over the
# 0.75 ns slew limit and 9 drivers over their capacitance. This stage repairs
# slew, capacitance, setup and hold on the extracted routes and routes the
# nets that changed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routes for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
report_worst_slack -max
report_worst_slack -min
puts "eco: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Record the pins and places of every signal net
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
}

# Repair on the extracted routes, without the margins of the earlier
# stages, so that only real violations move cells. With the margins, r13
# took 3,958 buffers and 15,430 nets to route again, and detailed routing
# did not converge.
remove_fillers
global_route -start_incremental
repair_design
# A level may keep a setup margin here (ECO_SETUP_MARGIN, ns), where its
# sign-off reads a little worse than this extraction
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold
# Legalize only the new and resized cells, and the tie cells, which keep a
# free site on each side. Moving every cell left 44,098 violations for
# detailed routing on r13.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__conb_* $master]} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source flow/scripts/pad_ties.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco: $changed nets to route again"

# Route the changed nets, with one round of antenna repair
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Report the result on a fresh extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
report_worst_slack -max
report_worst_slack -min
puts "eco: after, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
