# Pin sides

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] { lappend names [get_name $port] }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return $names
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]

if {$::env(DESIGN_NAME) eq "smr_lane"} {

    # Setup and test pins face the front end, crossbar pins face the hub
    set south [port_names {clk rst_n scan_* lane_id* cfg_* bcast_*}]
    set north [port_names {lookup_open lk_* dp_* wr_* lane_eop}]
    set_io_pin_constraint -region bottom:* -pin_names $south
    set_io_pin_constraint -region top:* -pin_names $north
    puts "pins: [llength $south] south, [llength $north] north"

} else {

    # Tile stream on the east edge, below the keep-out; all else south
    source $::env(OUTLINE_DIR)/outline.tcl
    set east_top [expr {[$die yMax] / $dbu - [dict get $::outline keepout] - 20}]
    set east [port_names {tile_*}]
    set south [port_names {clk rst_n axi_rst_n vtx_* s_axi_* irq axi_phase scan_*}]
    set_io_pin_constraint -region "right:20-[format %.0f $east_top]" -pin_names $east
    set_io_pin_constraint -region bottom:* -pin_names $south
    puts "pins: [llength $south] south, [llength $east] east"
}
