# End of the placement regions

set block [ord::get_db_block]
set regions [$block getRegions]
if {[llength $regions] != 6} { error "regions_end: [llength $regions] regions, not the front-end band, the hub and four broadcast copies" }
foreach region $regions { odb::dbRegion_destroy $region }
puts "regions_end: [llength $regions] regions removed after global placement"

source flow/scripts/port_buffers_at_pins.tcl
source flow/scripts/lane_reset_at_pins.tcl
source flow/scripts/reset_sync_at_pins.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_out_gate.tcl
