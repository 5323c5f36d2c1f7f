# Supply vias on the rotated banks

# The met5 pairs run along the supply pins of the rotated banks, parallel
# to them, and the grid builder drops the vias of such an overlap. Add them
# here: a via every 10 um along the ground pin (centre 2.23 um above the
# bank's lower edge) and the power pin (centre 5.63 um above it).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set via [[ord::get_db_tech] findVia M4M5_PR]
set step [expr {10 * $dbu}]
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    if {[$inst getOrient] ni {R90 MXR90}} continue
    set box [$inst getBBox]
    foreach {name centre} {VSS 2.23 VDD 5.63} {
        set swire [lindex [[$block findNet $name] getSWires] 0]
        set y [expr {[$box yMin] + round($centre * $dbu)}]
        for {set x [expr {[$box xMin] + $step}]} {$x <= [$box xMax] - $step} {incr x $step} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr added
        }
    }
}
puts "pdn_banks: $added vias on the rotated banks' supply pins"
