# Lane clock pins trimmed on the extracted routes

# The delay cells of the lane pins are chosen after the tree on placement
# estimates, and routing moves the arrivals apart: on r58 lanes 0 and 1
# were clocked 0.24 ns after the top's mean at the slow corner, where the
# estimate had them 0.18 ns after it. Here the last delay cell of each lane
# takes the size that lands nearest on the extracted routes, an early lane
# without one gets one, and the cells that changed are placed and routed
# again.
source flow/scripts/lane_clock.tcl

lassign [top_register_mean] count top_mean
puts [format "lane_clock_trim: %d registers of the top at %.3f ns" $count $top_mean]

# Choose the masters, with the routes' parasitics as they stand
set block [ord::get_db_block]
set changed {}
foreach lane [get_cells -filter "ref_name == smr_lane" *] {
    set name [get_full_name $lane]
    set pin [get_pins $name/clk]
    set start [lane_offset $pin $top_mean]
    set cell [pin_driver $pin]
    set before none

    # Give an early lane without a delay cell one
    if {![string match ${name}_clock_delay* $cell]} {
        if {$start > -0.05} {
            puts [format "lane_clock_trim: %s registers at %+.3f ns of the top's mean, no delay cell" $name $start]
            continue
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $name/clk] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        set cell [pin_driver $pin]
    } else {
        set before [[[$block findInst $cell] getMaster] getName]
    }
    set inst [$block findInst $cell]
    set master [choose_delay_master $cell $pin $top_mean {}]
    if {$before eq "none" && abs([lane_offset $pin $top_mean]) >= abs($start)} {
        remove_buffers $cell
        puts [format "lane_clock_trim: %s registers at %+.3f ns of the top's mean, nearer without a delay cell" $name $start]
        continue
    }
    if {$master ne $before} { lappend changed $inst }
    puts [format "lane_clock_trim: %s registers from %+.3f to %+.3f ns of the top's mean, %s from %s to %s" \
        $name $start [lane_offset $pin $top_mean] $cell $before $master]
}

# Place and route the changed cells again, the others held
if {[llength $changed]} {
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_lane_clock_trim_drc.rpt
}
puts "lane_clock_trim: [llength $changed] delay cells changed"
