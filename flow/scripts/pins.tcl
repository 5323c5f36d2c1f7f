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

    # Setup and test pins face the front end on the east, crossbar pins
    # face the hub spine on the west
    set east [port_names {clk rst_n scan_* lane_id* cfg_* bcast_*}]
    set west [port_names {lookup_open lk_* dp_* wr_* lane_eop}]
    set_io_pin_constraint -region right:* -pin_names $east
    set_io_pin_constraint -region left:* -pin_names $west
    puts "pins: [llength $east] east, [llength $west] west"

} else {

    # Tile stream at the south end of the east edge, all else south
    set core [[ord::get_db_block] getCoreArea]
    set east [port_names {tile_*}]
    set_io_pin_constraint -region right:100-700 -pin_names $east

    # Scan ports of the top's own chains, which nothing reads yet, each
    # pair in its chain's column of the south edge
    set chains {}
    foreach port [get_ports scan_in*] {
        regexp {\[([0-9]+)\]} [get_name $port] -> index
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} { lappend chains $index }
    }
    set column [expr {double([$core dx]) / $dbu / [llength $chains]}]
    set left [expr {double([$core xMin]) / $dbu}]
    set chain_pins {}
    foreach index [lsort -integer $chains] {
        set pair [list "scan_in\[$index\]" "scan_out\[$index\]"]
        set_io_pin_constraint -region [format "bottom:%.0f-%.0f" $left [expr {$left + $column}]] -pin_names $pair
        lappend chain_pins {*}$pair
        set left [expr {$left + $column}]
    }

    set south {}
    foreach name [port_names {clk rst_n axi_rst_n vtx_* s_axi_* irq axi_phase scan_*}] {
        if {$name ni $chain_pins} { lappend south $name }
    }
    set_io_pin_constraint -region bottom:* -pin_names $south
    puts "pins: [llength $south] south, [llength $east] east, [llength $chains] scan chains in columns"
}
