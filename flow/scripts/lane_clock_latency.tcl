# Lane clock pins in step with the top's registers

# A lane's registers are clocked at its pin's arrival plus the lane's own
# tree, whose insertion delay its timing view gives as the minimum and
# maximum clock tree paths. The top's tree drove the lane pins so early
# that the lanes' registers were clocked 0.32 to 0.44 ns before the top's
# (r48, flat timing on per-corner extraction). After the tree, each lane
# pin gets delay cells until its arrival plus the middle of the lane's
# insertion delay meets the mean arrival at the top's registers, at the
# slow corner, within half a delay cell.

source flow/scripts/clock_latency.tcl

# Mean latency at the top's own registers
lassign [top_mean_latency] registers top_mean
set insertion [lane_insertion]
puts [format "lane_clock_latency: %d registers of the top at %.3f ns, lane insertion delay %.3f ns" \
    $registers $top_mean $insertion]

# Delay each lane pin in steps of one small clock buffer
set delay_cell sky130_fd_sc_hd__clkbuf_2
foreach lane [get_cells -filter "ref_name == smr_lane" *] {
    set name [get_full_name $lane]
    set pin [get_pins $name/clk]
    set target [expr {$top_mean - $insertion}]
    set start [rise_latency $pin]
    set cells 0
    set step 0.0
    while {$cells < 8} {
        set arrival [rise_latency $pin]
        set missing [expr {$target - $arrival}]
        if {$missing < 0.5 * $step || ($cells == 0 && $missing < 0.05)} break
        insert_buffer -buffer_cell $delay_cell -load_pins [list $name/clk] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        estimate_parasitics -placement
        set step [expr {[rise_latency $pin] - $arrival}]
        incr cells
    }
    puts [format "lane_clock_latency: %s pin from %.3f to %.3f ns (target %.3f ns), %d delay cells" \
        $name $start [rise_latency $pin] $target $cells]
}
