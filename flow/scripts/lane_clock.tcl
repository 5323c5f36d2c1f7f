# Lane clock arrival

# Latency of the rising clock edge at a pin at the slow corner, midway
# between the early and the late arrival
proc rise_latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r (\S+):(\S+) f} $line -> early late] && $early ne "---"} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "lane_clock: no rising clock arrival at [get_full_name $pin]"
}

# Insertion delay of the lane from its slow view: the maximum clock tree
# path at the pin's slew. Most of the lane's registers sit at the ends of
# its longest branches, so on r59 flat timing clocked them 3.45 to 3.47 ns
# after their pin, where the maximum path gives 3.46 ns at the pin's slew
# and the mean of the minimum and maximum paths 3.06 ns.
proc lane_insertion {slew} {
    if {![info exists ::lane_insertion_table]} {
        set view ""
        foreach lib $::env(MACRO_SLOW_LIBS) {
            if {[string match *smr_lane_slow.lib $lib]} { set view $lib }
        }
        if {$view eq "" || ![file exists $view]} { error "lane_clock: no slow view of the lane" }
        set channel [open $view]
        set text [read $channel]
        close $channel
        set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\S+)\) \{\s*values\("([0-9.,]+)"}
        if {![regexp $pattern $text -> template values]} { error "lane_clock: no max_clock_tree_path in $view" }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([0-9.,]+)"}]
        if {![regexp $pattern $text -> index]} { error "lane_clock: no template $template in $view" }
        set ::lane_insertion_table [list [split $index ,] [split $values ,]]
    }
    lassign $::lane_insertion_table index values
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Arrival at a lane's registers less the top's mean, at the slow corner
proc lane_offset {pin top_mean} {
    expr {[rise_latency $pin] + [lane_insertion [get_property $pin slew_max_rise]] - $top_mean}
}

# Mean latency at the top's own registers
proc top_register_mean {} {
    set latencies {}
    foreach pin [get_pins */CLK] {
        if {![string match sky130_fd_sc_hd__*df* [get_property [get_property $pin instance] ref_name]]} continue
        lappend latencies [rise_latency $pin]
    }
    if {![llength $latencies]} { error "lane_clock: no register of the top" }
    list [llength $latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Cell that drives a pin's net
proc pin_driver {pin} {
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { error "lane_clock: [get_full_name $pin] has [llength $drivers] drivers" }
    get_full_name [get_cells -of_objects $drivers]
}

# Give a lane's delay cell the clock buffer that brings the lane's
# registers nearest the top's mean, and return that master. Delay cells
# were left out: their slow edges (0.6 ns at the lane pin on r59) lengthen
# the lane's own tree.
set ::lane_delay_masters {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
}
proc choose_delay_master {cell pin top_mean update} {
    set best ""
    foreach master $::lane_delay_masters {
        replace_cell $cell $master
        eval $update
        set error [expr {abs([lane_offset $pin $top_mean])}]
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $master $error] }
    }
    replace_cell $cell [lindex $best 0]
    eval $update
    lindex $best 0
}
