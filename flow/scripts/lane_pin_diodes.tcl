# Antenna diodes beside the lanes' input pins

# A lane's abstract gives each input pin 0.06 um2 of gate area and no
# diode, and repair cannot put one inside the lane, so a long top wire that
# ends on a lane pin breaks the met2 side-area rule there: 47 nets did after
# detailed routing of r35, 44 of them broadcast bits into the lanes' south
# faces. Each lane input whose net reaches farther than LANE_DIODE_REACH um
# from the pin gets a diode beside the face that holds the pin, just
# outside the lane's halo and level with the pin (flow/scripts/beside_pin.tcl),
# so that the top's wire ends on a diffusion next to the pin.
source flow/scripts/beside_pin.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set reach [expr {round($::env(LANE_DIODE_REACH) * $dbu)}]
set lane_halo [expr {round(5.44 * $dbu)}]
set rows [beside_pin_rows]

set diodes 0
set ::lane_pin_diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smr_lane"} continue
    set lane_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        # Farthest other pin of the net from this one
        set far 0
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set box [[$other getInst] getBBox]
            if {[[[$other getInst] getMaster] isBlock]} { set box [$other getBBox] }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        foreach bterm [$net getBTerms] { set far [expr {max($far, $reach + 1)}] }
        if {$far <= $reach} continue

        set diode [odb::dbInst_create $block $diode_master "lane_pin_diode_$diodes"]
        [$diode findITerm DIODE] connect $net
        $diode setLocation {*}[beside_pin $rows $lane_box $pin_box $lane_halo [$diode_master getWidth]]
        $diode setPlacementStatus PLACED
        $diode setDoNotTouch 1
        lappend ::lane_pin_diodes [list $diode $iterm]
        incr diodes
    }
}
puts "lane_pin_diodes: $diodes diodes beside lane inputs whose nets reach past [expr {$reach / $dbu}] um"
