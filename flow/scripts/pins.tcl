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
    source $::env(OUTLINE_DIR)/outline.tcl
    dict with ::outline {}
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set east [port_names {tile_*}]
    set_io_pin_constraint -region right:100-700 -pin_names $east

    # South edge outside the lane column: a lane blocks met1 to met4, so a
    # pin below it reaches nothing
    set core_lx [expr {double([$core xMin]) / $dbu}]
    set core_ux [expr {double([$core xMax]) / $dbu}]
    set lane_west [expr {$core_lx + 2 * ($sram_long + 2 * $halo) + $column_gap + $spine}]
    set lane_east [expr {$lane_west + $lane_width + 2 * $lane_halo}]

    # Scan ports of the top's own chains, which nothing reads yet. The
    # chains are stitched in columns of equal flop count from west to east,
    # so once the flops have places each pair goes below its column's
    # flops; before that the columns share the south edge by length.
    set chains {}
    foreach port [get_ports scan_in*] {
        regexp {\[([0-9]+)\]} [get_name $port] -> index
        set net [get_nets -quiet -of_objects $port]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} { lappend chains $index }
    }
    set chains [lsort -integer $chains]
    set flop_x {}
    foreach inst [$block getInsts] {
        if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] eq "NONE"} continue
        lappend flop_x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    }
    set flop_x [lsort -real $flop_x]
    set count [llength $chains]
    set chain_pins {}
    foreach index $chains {
        set part [lsearch $chains $index]
        if {[llength $flop_x] > 1000} {
            set from [lindex $flop_x [expr {$part * [llength $flop_x] / $count}]]
            set to [lindex $flop_x [expr {($part + 1) * [llength $flop_x] / $count - 1}]]
        } else {
            set free [expr {($lane_west - $core_lx) + ($core_ux - $lane_east)}]
            set from [expr {$core_lx + $part * $free / $count}]
            set to [expr {$core_lx + ($part + 1) * $free / $count}]
            if {$from >= $lane_west} { set from [expr {$from + $lane_east - $lane_west}] }
            if {$to > $lane_west} { set to [expr {$to + $lane_east - $lane_west}] }
        }
        if {$from < $lane_east && $to > $lane_west} {
            if {$lane_west - $from >= $to - $lane_east} { set to $lane_west } else { set from $lane_east }
        }
        if {$to - $from < 20} { set to [expr {$from + 20}] }
        set pair [list "scan_in\[$index\]" "scan_out\[$index\]"]
        set_io_pin_constraint -region [format "bottom:%.0f-%.0f" $from $to] -pin_names $pair
        lappend chain_pins {*}$pair
    }

    # Scan ports of the lanes' chains on the east edge beside their lane,
    # below the keep-out: the functional constraints give scan_in 4.3 ns,
    # and from the south edge the wire to the third lane took 1.4 ns too
    # long (r54)
    set keepout_y [expr {[dict get $::outline die_height] - $keepout - 10}]
    foreach port [get_ports {scan_in* scan_out*}] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} continue
        set lane ""
        set nets [list $net]
        for {set level 0} {$level < 3 && $lane eq ""} {incr level} {
            set next {}
            foreach pin [get_pins -quiet -of_objects $nets] {
                set cell [get_property $pin instance]
                set master [get_property $cell ref_name]
                if {$master eq "smr_lane"} { set lane [get_name $cell] }
                if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|dlygate|dlymetal|clkdlybuf)} $master]} {
                    lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell]]
                }
            }
            set nets $next
            if {![llength $nets]} break
        }
        if {![regexp {^u_lane([0-9]+)$} $lane -> number]} continue
        set low [expr {[$core yMin] / double($dbu) + $lane_halo + $number * ($lane_height + $channel)}]
        set high [expr {min($low + $lane_height, $keepout_y)}]
        if {$number == 0} { set low 720 }
        set_io_pin_constraint -region [format "right:%.0f-%.0f" $low $high] -pin_names [list [get_name $port]]
        lappend chain_pins [get_name $port]
    }

    set south {}
    foreach name [port_names {clk rst_n axi_rst_n vtx_* s_axi_* irq axi_phase scan_*}] {
        if {$name ni $chain_pins} { lappend south $name }
    }
    set_io_pin_constraint -region [format "bottom:%.0f-%.0f" $lane_east $core_ux] -pin_names $south
    puts "pins: [llength $south] south, [llength $east] east, [llength $chains] scan chains in columns"
}
