# Lane port buffers

# Keep every port buffer, then move the listed ones to their pins
source flow/scripts/keep_port_buffers.tcl
source flow/scripts/port_buffers_at_pins.tcl
