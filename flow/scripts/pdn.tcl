# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VPWR$|^VPB$|^vccd1$|^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VGND$|^VNB$|^vssd1$|^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

if {$::env(DESIGN_NAME) eq "smr_lane"} {

    # Lane: rails and met4 straps, joined by the top's met5
    define_pdn_grid -name core -voltage_domains CORE -pins met4
    add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
    add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
    add_pdn_connect -grid core -layers {met1 met4}

} else {

    # Place the met5 pairs on the supply pins of the rotated banks, which
    # run along their short edges: ground from 1.36 to 3.10 um and power
    # from 4.76 to 6.50 um above the bank's lower edge. The offset is that of
    # the ground strap's centre.
    set rotated {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
        if {[$inst getOrient] in {R90 MXR90}} { lappend rotated $inst }
    }
    if {![llength $rotated]} { error "pdn: no rotated bank" }
    set bank_y [expr {double([[[lindex $rotated 0] getBBox] yMin]) / $dbu}]
    set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
    set pitch 27.2
    set offset [expr {fmod($bank_y + 2.23 - $core_y, $pitch)}]
    foreach inst $rotated {
        set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
        if {abs(fmod($y - $bank_y, $pitch)) > 0.001 && abs(fmod($y - $bank_y, $pitch) - $pitch) > 0.001} {
            error "pdn: [$inst getName] is off the met5 pitch"
        }
    }
    puts [format "pdn: met5 pairs every %.2f um from %.2f um" $pitch $offset]

    # Top: rails, met4 straps and met5 pairs
    define_pdn_grid -name core -voltage_domains CORE -pins met5
    add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
    add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
    add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.8 -pitch $pitch -offset $offset -starts_with GROUND
    add_pdn_connect -grid core -layers {met1 met4}
    add_pdn_connect -grid core -layers {met4 met5}

    # SRAMs and lanes: their met4 supply pins meet the met5 straps
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 smr_lane} \
        -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    add_pdn_connect -grid macros -layers {met4 met5}
}
