# Clock arrivals at the slow corner

# Latency of the rising clock edge at a pin at the slow corner, midway
# between the early and the late arrival
proc rise_latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r (\S+):(\S+) f} $line -> early late] && $early ne "---"} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "clock_latency: no rising clock arrival at [get_full_name $pin]"
}

# Insertion delay of the lane from its slow view: the minimum and maximum
# clock tree paths at the smallest input transition, averaged
proc lane_insertion {} {
    set view ""
    foreach lib $::env(MACRO_SLOW_LIBS) {
        if {[string match *smr_lane_slow.lib $lib]} { set view $lib }
    }
    if {$view eq "" || ![file exists $view]} { error "clock_latency: no slow view of the lane" }
    set channel [open $view]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([0-9.]+)}]
        if {![regexp $pattern $text -> value]} { error "clock_latency: no ${kind}_clock_tree_path in $view" }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

# Mean latency at the top's own registers
proc top_mean_latency {} {
    set latencies {}
    foreach pin [get_pins */CLK] {
        if {![string match sky130_fd_sc_hd__*df* [get_property [get_property $pin instance] ref_name]]} continue
        lappend latencies [rise_latency $pin]
    }
    if {![llength $latencies]} { error "clock_latency: no register of the top" }
    list [llength $latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}
