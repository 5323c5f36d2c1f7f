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

# Insertion delay of the lane from its slow view: the minimum and maximum
# clock tree paths at the smallest input transition, averaged
proc lane_insertion {} {
    set view ""
    foreach lib $::env(MACRO_SLOW_LIBS) {
        if {[string match *smr_lane_slow.lib $lib]} { set view $lib }
    }
    if {$view eq "" || ![file exists $view]} { error "lane_clock: no slow view of the lane" }
    set channel [open $view]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> value]} { error "lane_clock: no ${kind}_clock_tree_path in $view" }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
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

# Give a lane's delay cell the master whose arrival at the lane pin comes
# nearest the target, and return that arrival
set ::lane_delay_masters {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
proc choose_delay_master {cell pin target update} {
    set best ""
    foreach master $::lane_delay_masters {
        replace_cell $cell $master
        eval $update
        set error [expr {abs([rise_latency $pin] - $target)}]
        if {$best eq "" || $error < [lindex $best 1]} { set best [list $master $error] }
    }
    replace_cell $cell [lindex $best 0]
    eval $update
    lindex $best 0
}
