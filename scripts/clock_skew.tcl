# Clock skew across both levels

# Load the shared steps of flat timing
set flat_procs_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
unset flat_procs_only

# Latency of one clock edge at a pin: midway between the early and the late
# arrival, so that the derates cancel, less the time of the edge itself.
# Empty where the clock does not reach the pin, as at the registers of a
# clock generated from it.
proc latency {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 5 $pin }
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set times {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name found rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock || $found ne $mark} continue
        if {$edge eq "rise"} { set times [list $rise_early $rise_late] } else { set times [list $fall_early $fall_late] }
        if {"---" in $times} { set times [list $rise_early $rise_late $fall_early $fall_late] }
        set times [lmap time $times { if {$time eq "---"} continue; set time }]
    }
    if {![llength $times]} { return "" }
    set waveform [[get_clocks $clock] waveform]
    set offset [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 - $offset}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# One line of statistics over a list of latencies
proc statistics {label values} {
    if {![llength $values]} { return [format "  %-38s %6d" $label 0] }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "  %-38s %6d %9s %9s %9s %9s" $label [llength $values] [ns $low] [ns $high] [ns [mean $values]] [ns [expr {$high - $low}]]
}

# Settings
read_settings clock_skew skew.txt
if {$flat_parasitics eq "none"} { fail "the clock network cannot be timed without parasitics (FLAT_PARASITICS none)" }
set_thread_count $flat_threads
set started [clock milliseconds]

# Load the corner
say "corner $flat_corner: reading [llength [concat $flat_cell_lib $flat_sram_lib]] libraries and both netlists"
load_design

set results {}
set heading [format "  %-38s %6s %9s %9s %9s %9s" group pins "min (ns)" "max (ns)" "mean (ns)" "skew (ns)"]
foreach sdc $flat_sdc {
    set mode [lindex [split [file tail $sdc] .] end-1]
    link_mode $mode $sdc
    set srams [get_cells -quiet -filter "ref_name =~ $flat_sram_cells" *]
    set lane_names [lmap lane $flat_lanes { get_full_name $lane }]
    set clocked_lanes {}
    set top_registers 0

    # Check for a clock
    set real_clocks [lmap clock [all_clocks] { if {[get_property $clock is_virtual]} continue; set clock }]
    if {![llength $real_clocks]} { fail "mode $mode: no clock is defined on a pin or port" }

    foreach clock $real_clocks {
        set name [get_full_name $clock]
        say "mode $mode: latencies of $name"

        # Sort the register clock pins by level
        set groups [dict create top {}]
        foreach lane $lane_names { dict set groups $lane {} }
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_property $pin instance]
            if {[string match $flat_sram_cells [get_property $cell ref_name]]} continue
            set value [latency $pin $name rise]
            if {$value eq ""} continue
            set group top
            foreach lane $lane_names {
                if {[string first $lane/ [get_full_name $pin]] == 0} { set group $lane; break }
            }
            dict lappend groups $group $value
        }
        set falling 0
        foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
            if {![string match $flat_sram_cells [get_property [get_property $pin instance] ref_name]]} { incr falling }
        }

        # Latency at the SRAM clock pins, rising edge
        set sram_values {}
        foreach sram $srams {
            foreach pin [get_pins -quiet [get_full_name $sram]/clk*] {
                set value [latency $pin $name rise]
                if {$value ne ""} { lappend sram_values $value }
            }
        }
        if {![llength [concat {*}[dict values $groups]]] && ![llength $sram_values]} continue

        lappend results "" "Mode $mode, clock $name" $heading
        dict for {group values} $groups {
            if {$group ne "top" && ![llength $values]} continue
            lappend results [statistics [expr {$group eq "top" ? "top registers" : "$group registers"}] $values]
            if {$group ne "top"} { dict set clocked_lanes $group 1 }
        }
        if {[llength $sram_values]} { lappend results [statistics "SRAM clock pins" $sram_values] }
        lappend results [statistics "all registers" [concat {*}[dict values $groups]]]
        if {$falling} { lappend results "  $falling registers on the falling edge are left out" }

        # Compare each lane with the top
        set top [dict get $groups top]
        incr top_registers [llength $top]
        if {[llength $top]} {
            say [format "%s %s %s top: %d registers, arrival min %s, max %s, mean %s (ns)" $flat_corner $mode $name \
                [llength $top] [ns [tcl::mathfunc::min {*}$top]] [ns [tcl::mathfunc::max {*}$top]] [ns [mean $top]]]
            foreach lane $lane_names {
                set values [dict get $groups $lane]
                if {![llength $values]} continue
                set window [format "%s to %s" \
                    [ns [expr {[tcl::mathfunc::min {*}$values] - [tcl::mathfunc::max {*}$top]}]] \
                    [ns [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$top]}]]]
                set offset [ns [expr {[mean $values] - [mean $top]}]]
                lappend results [format "  %-38s mean %s ns, extremes %s ns" "$lane less top" $offset $window]
                say [format "%s %s %s %s: %d registers, arrival min %s, max %s, mean %s, mean less top %s (ns)" \
                    $flat_corner $mode $name $lane [llength $values] [ns [tcl::mathfunc::min {*}$values]] \
                    [ns [tcl::mathfunc::max {*}$values]] [ns [mean $values]] $offset]
            }
        }

        # Compare each SRAM with the registers that capture its read data.
        # The read data leave after the falling edge, so the SRAM side is
        # the falling edge's latency.
        set captures {}
        foreach sram $srams {
            set sram_name [get_full_name $sram]
            foreach port {0 1} {
                set clock_pin [get_pins -quiet $sram_name/clk$port]
                if {![llength $clock_pin]} continue
                set launch [latency $clock_pin $name fall]
                if {$launch eq ""} continue
                set values {}
                set cells {}
                foreach end [get_fanout -from [get_pins -quiet $sram_name/dout$port*] -endpoints_only] {
                    set cell [get_property $end instance]
                    dict set cells [get_full_name $cell] $cell
                }
                foreach cell [dict values $cells] {
                    if {![get_property $cell is_sequential] || [string match $flat_sram_cells [get_property $cell ref_name]]} continue
                    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"] {
                        set value [latency $pin $name rise]
                        if {$value ne ""} { lappend values [expr {$value - $launch}] }
                    }
                }
                if {[llength $values]} { lappend captures [statistics "$sram_name dout$port" $values] }
            }
        }
        if {[llength $captures]} {
            lappend results "  capture registers less SRAM clock pin, by read port" {*}$captures
        }
    }

    # Every lane and the top must see a clock
    foreach lane $lane_names {
        if {![dict exists $clocked_lanes $lane]} { fail "mode $mode: no clock reaches a register of $lane" }
    }
    if {!$top_registers} { fail "mode $mode: no clock reaches a register of the top" }
}

# Write the result
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set flat_lines [concat [input_lines "Clock skew"] $results [list "" \
    "Latency is the clock arrival at a pin, midway between early and late, less the time of the clock edge." \
    "Skew is the largest less the smallest latency of the group." \
    [format "Run time %.1f s" $seconds]]]
write_lines $flat_output $flat_lines
say "corner $flat_corner: done in [format %.1f $seconds] s, result in $flat_output"
