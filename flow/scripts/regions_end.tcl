# End of the placement regions

set block [ord::get_db_block]
foreach name {south_logic avenue} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} { error "regions_end: no region $name" }
    odb::dbRegion_destroy $region
}
puts "regions_end: regions removed after global placement"

source flow/scripts/port_buffers_at_pins.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_out_gate.tcl
