# Lane clock pins in step with the top's registers

# A lane's registers are clocked at its pin's arrival plus the lane's own
# tree. The top's tree drove the lane pins so early that the lanes'
# registers were clocked 0.32 to 0.44 ns before the top's (r48, flat
# timing on per-corner extraction). After the tree, each lane pin gets a
# chain of clock buffers until its registers meet the mean arrival at the
# top's registers at the slow corner, and the last buffer of each chain
# takes the size that lands nearest: with one size only, r58 overshot by
# 0.18 ns on lanes 0 and 1.
source flow/scripts/lane_clock.tcl

lassign [top_register_mean] count top_mean
puts [format "lane_clock_latency: %d registers of the top at %.3f ns" $count $top_mean]

# Delay each lane pin
set update { estimate_parasitics -placement }
foreach lane [get_cells -filter "ref_name == smr_lane" *] {
    set name [get_full_name $lane]
    set pin [get_pins $name/clk]
    set start [lane_offset $pin $top_mean]
    set cells {}
    while {[llength $cells] < 8} {
        set offset [lane_offset $pin $top_mean]
        if {$offset > -0.03} break
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $name/clk] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        eval $update
        set cell [pin_driver $pin]
        set master [choose_delay_master $cell $pin $top_mean $update]

        # Take the buffer out again where the lane lands nearer without it
        if {abs([lane_offset $pin $top_mean]) >= abs($offset)} {
            remove_buffers $cell
            eval $update
            break
        }
        lappend cells "$cell ($master)"
        if {$master ne [lindex $::lane_delay_masters end]} break
    }
    puts [format "lane_clock_latency: %s registers from %+.3f to %+.3f ns of the top's mean, delay cells: %s" \
        $name $start [lane_offset $pin $top_mean] [expr {[llength $cells] ? [join $cells {, }] : "none"}]]
}
