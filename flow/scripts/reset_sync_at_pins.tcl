# Reset synchronizers beside their pins
#
# The constraints bound the wire from each reset pin to its synchronizer's
# first stage to 5 ns. On the routed top of r45 global placement had put the
# core reset synchronizer at (5, 413) um, 1.6 mm from rst_n at (1,623, 0),
# and the path ran through 16 buffers of the pin's reset tree to 4.92 ns
# (0.37 ns short on the flow's extraction). Both registers of each
# synchronizer move beside their pin before the repair after global
# placement, which then buffers the short nets; legalization follows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach {pin_name sync} {rst_n u_clock_reset.u_core_reset_sync axi_rst_n u_clock_reset.u_axi_reset_sync} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} { error "reset_sync_at_pins: no pin $pin_name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] > [$core yMin]} { error "reset_sync_at_pins: $pin_name is not on the south edge" }
    set x [expr {([$box xMin] + [$box xMax]) / 2 + 10 * $dbu}]
    set y [expr {[$core yMin] + 10 * $dbu}]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match "${sync}.*" [$inst getName]]} continue
        $inst setLocation [expr {$x + $count * 15 * $dbu}] $y
        incr count
    }
    if {$count != 2} { error "reset_sync_at_pins: $count registers in $sync, not 2" }
    incr moved $count
}
puts "reset_sync_at_pins: $moved registers moved beside the reset pins"
