# Port buffers beside their pins

# Global placement draws each port buffer to the logic it drives, up to a
# millimetre from its pin, so that the port's own net is long: on the
# routed lane of r18 the net from cfg_bias[10] ran 933 um to its buffer and
# broke the slew limit, and on the placed top of r17 the buffer of
# tile_data[61], a kept buf_1, drove 0.99 pF to its pin. Each buffer moves
# to its pin here, inside the core; detailed placement makes room for it,
# and repair buffers the net behind it. The top runs this; the lane keeps
# its buffers by their logic, since its late bcast_valid cannot cross the
# lane behind a buffer at the pin (flow/smr_lane/config.mk).
# A level may name the ports whose buffers move (PORT_BUFFERS_AT_PINS, glob
# patterns); without it every port's buffer moves
set block [ord::get_db_block]
set core [$block getCoreArea]
set patterns [expr {[info exists ::env(PORT_BUFFERS_AT_PINS)] ? $::env(PORT_BUFFERS_AT_PINS) : "*"}]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set listed 0
    foreach pattern $patterns { if {[string match $pattern [$bterm getName]]} { set listed 1 } }
    if {!$listed} continue
    set bpins [$bterm getBPins]
    if {![llength $bpins]} continue
    set pin [[lindex $bpins 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)[0-9]+$|^input_scan_mode$} [$inst getName]]} continue
        set master [$inst getMaster]
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "port_buffers_at_pins: $moved port buffers moved to their pins"
