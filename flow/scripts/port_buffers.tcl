# Port buffers, kept from repair before timing-driven placement

# Global placement's own buffering replaced the lane's buffer on
# bcast_valid by two inverters (sign-off port_buffers on r17 and r18), so
# the ports are buffered here, ahead of it, and the buffers kept.
buffer_ports
source flow/scripts/keep_port_buffers.tcl
