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

    # Top: rails, met4 straps and met5 pairs
    define_pdn_grid -name core -voltage_domains CORE -pins met5
    add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
    add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
    add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.8 -pitch 27.2 -offset 13.6 -starts_with GROUND
    add_pdn_connect -grid core -layers {met1 met4}
    add_pdn_connect -grid core -layers {met4 met5}

    # SRAMs and lanes: their met4 supply pins meet the met5 straps
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 smr_lane} \
        -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
    add_pdn_connect -grid macros -layers {met4 met5}
}
