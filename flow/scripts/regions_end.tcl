# End of the placement regions

set block [ord::get_db_block]
set regions [$block getRegions]
if {[llength $regions] != 6} { error "regions_end: [llength $regions] regions, not the front-end band, the hub and four broadcast copies" }
foreach region $regions { odb::dbRegion_destroy $region }
puts "regions_end: [llength $regions] regions removed after global placement"

# Keep cells 10 um off the keep-out's west edge. Cells that abut its met1
# obstruction left 7 or 8 met1 spacing markers there that the router cannot
# mend (r58 to r66). Rows cut 10 um short of it removed them (r59) but gave
# global placement another start, so the margin is a placement blockage
# after global placement, row by row around the fixed tap cells, which
# have no signal pins.
source $::env(OUTLINE_DIR)/outline.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_lx [expr {[$die xMax] - round([dict get $::outline keepout] * $dbu)}]
set keepout_ly [expr {[$die yMax] - round([dict get $::outline keepout] * $dbu)}]
set margin_lx [expr {$keepout_lx - round(10 * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set cell [$inst getBBox]
    if {[$cell yMin] < $keepout_ly || [$cell xMax] <= $margin_lx || [$cell xMin] >= $keepout_lx} continue
    lappend fixed [list [$cell yMin] [$cell xMin] [$cell xMax]]
}
set pieces 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $keepout_ly || [$box xMax] <= $margin_lx || [$box xMin] >= $keepout_lx} continue
    set taps {}
    foreach cell $fixed {
        if {[lindex $cell 0] == [$box yMin]} { lappend taps [lrange $cell 1 2] }
    }
    set start [expr {max($margin_lx, [$box xMin])}]
    foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap tap_lx tap_ux
        if {$tap_lx > $start} {
            odb::dbBlockage_create $block $start [$box yMin] $tap_lx [$box yMax]
            incr pieces
        }
        set start [expr {max($start, $tap_ux)}]
    }
    set end [expr {min($keepout_lx, [$box xMax])}]
    if {$end > $start} {
        odb::dbBlockage_create $block $start [$box yMin] $end [$box yMax]
        incr pieces
    }
}
puts [format "regions_end: cells kept 10 um off the keep-out's west edge at x %.2f um, %d blockages" [expr {double($keepout_lx) / $dbu}] $pieces]

# Give back the buffers of ports other than the scan ports. buffer_ports
# passes over an input whose loads are all buffers, and placement then
# removed the synthesis buffers of s_axi_wstrb[2] (r66), which reached
# its gates with no port buffer.
set ::port_buffers_restore 1
set ::port_buffers_skip {scan_*}
source flow/scripts/keep_port_buffers.tcl

source flow/scripts/port_buffers_at_pins.tcl
source flow/scripts/lane_reset_at_pins.tcl
source flow/scripts/reset_sync_at_pins.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_out_gate.tcl
