# Lane reset stages beside the lanes' reset pins

# Each lane's reset leaves its pipeline register with about 4 ns to reach
# the lane's pin and the lane's own tree. Global placement drew the register
# and its test-mode multiplexer toward the shared core reset net, up to
# 2 mm from the pin (-2.4 ns on the placed top of r27). Both move beside
# the pin here, east of the lane's setup face, and the buffers that placement put on their two nets go, so
# that repair buffers the short nets again.
set block [ord::get_db_block]

# Follow a net back through buffers to the cell that drives it
proc driver_behind_buffers {net buffers_name} {
    upvar $buffers_name buffers
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]]} { return $driver }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
}

set buffers {}
set moves {}
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "smr_lane"} continue
    set pin [$lane findITerm rst_n]
    set mux [driver_behind_buffers [$pin getNet] buffers]
    if {$mux eq "" || ![string match *__mux2_* [[$mux getMaster] getName]]} {
        error "lane_reset_at_pins: [$lane getName]/rst_n is not driven by a test-mode multiplexer"
    }
    set stage [driver_behind_buffers [[$mux findITerm A0] getNet] buffers]
    if {$stage eq "" || ![string match *rst_q* [$stage getName]]} {
        error "lane_reset_at_pins: [$mux getName] does not take the lane's reset stage on A0"
    }
    set box [$pin getBBox]
    set x [expr {[$box xMax] + round(40 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    lappend moves $mux $x [$box yMin] $stage [expr {$x + [[$mux getMaster] getWidth]}] [$box yMin]
}

if {[llength $buffers]} { remove_buffers {*}$buffers }

# Beyond the lanes' pin channel, in the front-end band
foreach {inst x y} $moves {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "lane_reset_at_pins: [expr {[llength $moves] / 6}] lanes, [llength $buffers] buffers removed"
