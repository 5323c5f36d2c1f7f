# After global placement: port buffers to their pins, then the scan chains
source flow/scripts/port_buffers_at_pins.tcl
source flow/scripts/scan_stitch.tcl
