# Lane placement region

# The FIFO's control registers meet the late bcast_valid and drive the
# registered bcast_ready, both at the setup face. Left free, they sat by
# the middle of the FIFO, 1.2 mm from their pins, and the routed lane of
# r23 missed by 0.25 ns at bcast_ready. They are held in a strip along the
# east edge, where the setup face now stands, for the whole flow.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block fifo_control]
odb::dbBox_create $region [expr {[$core xMax] - round(120 * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_fifo\.(count|stored|ready|head_valid|write_ptr|read_ptr)} [$inst getName]]} {
        $region addInst $inst
        incr members
    }
}
puts "lane_regions: $members FIFO control registers held along the east edge"
