# Scan chain trace of a netlist

if {$argc < 3} {
    puts "trace_chains: usage: tclsh trace_chains.tcl TOP LENGTHS_FILE NETLIST..."
    exit 1
}
set argv [lassign $argv top lengths_file]
set netlists $argv

# Output pins of the standard cells
set output_pins {X Y Z Q Q_N GCLK HI LO COUT COUT_N SUM}

# Cells that pass a scan bit on unchanged or inverted, and lockup latches
set buffer_pattern {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|lpflow_clkbufkapwr|probe_p|probec_p)_\d+$}
set inverter_pattern {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_\d+$}
set latch_pattern {^sky130_fd_sc_hd__dl[xr][tb][pn]\w*_\d+$}
set scan_flop_pattern {^sky130_fd_sc_hd__s(e?df[rsbx]*[tb][pn])_\d+$}
set gate_pattern {^sky130_fd_sc_hd__s?dlclkp_\d+$}
set mux_pattern {^sky130_fd_sc_hd__mux2_\d+$}
set and_pattern {^sky130_fd_sc_hd__and2_\d+$}
set plain_flop_pattern {^sky130_fd_sc_hd__e?df[rsbx]*[tb][pn]_\d+$}

proc fail {message} {
    puts "trace_chains: FAIL, $message"
    exit 1
}

# Name of a net or instance without the escape
proc clean {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
    return $name
}

# Parse every module of the netlists
set started [clock milliseconds]
foreach file $netlists {
    if {![file readable $file]} { fail "missing netlist $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    set name ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]

        # Module boundaries
        if {[regexp {^endmodule\s*(.*)$} $statement -> statement]} { set name "" }
        if {[regexp {^module\s+(\S+)} $statement -> name]} {
            lappend modules $name
            set instances($name) {}
            continue
        }
        if {$statement eq "" || $name eq ""} continue

        # Ports, wires and assignments
        if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction msb lsb names]} {
            foreach port [split $names ","] {
                set port [clean $port]
                set bits {}
                if {$msb ne ""} {
                    for {set bit $msb} {$bit != $lsb} {incr bit [expr {$msb > $lsb ? -1 : 1}]} { lappend bits $bit }
                    lappend bits $lsb
                }
                set ports($name,$port) [list $direction $bits]
                lappend port_names($name) $port
            }
            continue
        }
        if {[regexp {^wire\s} $statement]} continue
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            set alias($name,[clean $left]) [clean $right]
            continue
        }

        # Instances and their pins
        if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
            fail "module $name: cannot read the statement [string range $statement 0 80]"
        }
        set instance [clean $instance]
        lappend instances($name) $instance
        set cells($name,$instance) $cell
        foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\{\}]*\}|[^()]*?)\s*\)} $connections] {
            set pins($name,$instance,$pin) $net
        }
    }
}
if {![info exists modules] || $top ni $modules} { fail "no module $top in $netlists" }
puts "trace_chains: read [llength $modules] modules ([join $modules {, }]) in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# Expand bus pins of module instances into bits, MSB first as written
proc expand {module instance cell} {
    global pins ports port_names
    foreach port $port_names($cell) {
        if {![info exists pins($module,$instance,$port)]} continue
        lassign $ports($cell,$port) direction bits
        set value $pins($module,$instance,$port)
        if {![llength $bits]} continue
        if {[regexp {^\{(.*)\}$} $value -> inner]} {
            set nets [lmap item [split $inner ","] { clean $item }]
        } elseif {[regexp {^(\S+)\s*\[(\d+):(\d+)\]$} $value -> bus high low]} {
            set nets {}
            for {set bit $high} {$bit != $low} {incr bit [expr {$high > $low ? -1 : 1}]} { lappend nets "$bus\[$bit\]" }
            lappend nets "$bus\[$low\]"
        } else {
            set nets {}
            foreach bit $bits { lappend nets "[clean $value]\[$bit\]" }
        }
        if {[llength $nets] != [llength $bits]} {
            fail "$module: $instance.$port has [llength $nets] nets for [llength $bits] bits"
        }
        foreach bit $bits net $nets { set pins($module,$instance,$port\[$bit\]) $net }
        unset pins($module,$instance,$port)
    }
}

# Drivers and flops of each module
foreach module $modules {
    set scan_flops($module) {}
    set plain_flops($module) {}
    foreach instance $instances($module) {
        set cell $cells($module,$instance)
        if {[info exists port_names($cell)]} {
            expand $module $instance $cell
            foreach port $port_names($cell) {
                lassign $ports($cell,$port) direction bits
                if {$direction ne "output"} continue
                set names [expr {[llength $bits] ? [lmap bit $bits { string cat $port "\[$bit\]" }] : [list $port]}]
                foreach pin $names {
                    if {[info exists pins($module,$instance,$pin)]} {
                        set driver($module,[clean $pins($module,$instance,$pin)]) [list $instance $pin]
                    }
                }
            }
            continue
        }
        foreach pin $output_pins {
            if {[info exists pins($module,$instance,$pin)] && $pins($module,$instance,$pin) ne ""} {
                set driver($module,[clean $pins($module,$instance,$pin)]) [list $instance $pin]
            }
        }
        if {[regexp $scan_flop_pattern $cell]} { lappend scan_flops($module) $instance }
        if {[regexp $plain_flop_pattern $cell]} { lappend plain_flops($module) $instance }
    }
}

proc pin_net {module instance pin} {
    global pins
    if {![info exists pins($module,$instance,$pin)]} { return "" }
    return [clean $pins($module,$instance,$pin)]
}

proc is_input {module net} {
    global ports
    if {[regexp {^(.+)\[(\d+)\]$} $net -> port bit]} {
        return [expr {[info exists ports($module,$port)] && [lindex $ports($module,$port) 0] eq "input"}]
    }
    return [expr {[info exists ports($module,$net)] && [lindex $ports($module,$net) 0] eq "input"}]
}

# Clock of a flop: the port it comes from, the multiplexers on the way and
# the edge, through buffers, inverters and clock gates
proc clock_of {module net} {
    global driver cells buffer_pattern inverter_pattern gate_pattern mux_pattern clock_cache alias
    if {[info exists clock_cache($module,$net)]} { return $clock_cache($module,$net) }
    set start $net
    set through {}
    set inverted 0
    for {set step 0} {$step < 1000} {incr step} {
        if {[info exists alias($module,$net)]} { set net $alias($module,$net); continue }
        if {[is_input $module $net]} break
        if {![info exists driver($module,$net)]} { set net "undriven $net"; break }
        lassign $driver($module,$net) instance pin
        set cell $cells($module,$instance)
        if {[regexp $buffer_pattern $cell]} {
            set net [pin_net $module $instance A]
        } elseif {[regexp $inverter_pattern $cell]} {
            set inverted [expr {!$inverted}]
            set net [pin_net $module $instance A]
        } elseif {[regexp $gate_pattern $cell]} {
            set net [pin_net $module $instance CLK]
        } elseif {[regexp $mux_pattern $cell]} {
            # Follow the test clock input, which scan_mode selects
            lappend through $instance
            set net [pin_net $module $instance A1]
        } else {
            set net "$instance ($cell)"
            break
        }
    }
    set label $net
    if {[llength $through]} { append label " through [join $through {, }]" }
    if {$inverted} { append label ", falling edge" }
    set clock_cache($module,$start) $label
    return $label
}

# Input port behind a net, through buffers and pairs of inverters (which
# timing repair puts on the scan_mode net), or nothing; an odd number of
# inverters gives nothing, since the gate would then pass its data in
# functional mode
proc port_behind {module net} {
    global driver cells alias buffer_pattern inverter_pattern
    set inversions 0
    for {set step 0} {$step < 100} {incr step} {
        if {[info exists alias($module,$net)]} { set net $alias($module,$net); continue }
        if {[is_input $module $net]} { return [expr {$inversions % 2 ? "" : $net}] }
        if {![info exists driver($module,$net)]} { return "" }
        lassign $driver($module,$net) instance pin
        if {[regexp $inverter_pattern $cells($module,$instance)]} {
            incr inversions
        } elseif {![regexp $buffer_pattern $cells($module,$instance)]} {
            return ""
        }
        set net [pin_net $module $instance A]
    }
    return ""
}

# Trace one chain from its output port back to its input port. The result
# holds the length, the inversions, the flops in shift order and the end.
proc trace {module index} {
    global driver cells alias scan_flop_pattern buffer_pattern inverter_pattern latch_pattern and_pattern trace_cache port_names
    if {[info exists trace_cache($module,$index)]} { return $trace_cache($module,$index) }
    set net "scan_out\[$index\]"
    set length 0
    set inversions 0
    set flops {}
    set latches {}
    set visited [dict create]
    set end ""
    while {1} {
        if {[info exists alias($module,$net)]} { set net $alias($module,$net); continue }
        if {[dict exists $visited $net]} { set end "a loop at net $net"; break }
        dict set visited $net 1
        if {[is_input $module $net]} {
            if {$net ne "scan_in\[$index\]"} { set end "input port $net" }
            break
        }
        if {[regexp {^\d*'[bhd][0-9a-fxz]+$} $net]} { set end "the constant $net"; break }
        if {![info exists driver($module,$net)]} { set end "undriven net $net"; break }
        lassign $driver($module,$net) instance pin
        set cell $cells($module,$instance)
        if {[info exists port_names($cell)]} {
            if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} { set end "$instance.$pin ($cell)"; break }
            lassign [trace $cell $inner] inner_length inner_inversions inner_flops inner_end
            if {$inner_end ne ""} { set end "$instance chain $inner, which ends at $inner_end"; break }
            incr length $inner_length
            incr inversions $inner_inversions
            set flops [concat [lmap flop $inner_flops { string cat $instance . $flop }] $flops]
            set net [pin_net $module $instance "scan_in\[$inner\]"]
            continue
        }
        if {[regexp $scan_flop_pattern $cell] && $pin in {Q Q_N}} {
            incr length
            if {$pin eq "Q_N"} { incr inversions }
            set flops [linsert $flops 0 $instance]
            set net [pin_net $module $instance SCD]
        } elseif {[regexp $buffer_pattern $cell] || [regexp $latch_pattern $cell]} {
            if {[regexp $latch_pattern $cell]} { lappend latches $instance }
            set net [pin_net $module $instance [expr {[regexp $latch_pattern $cell] ? "D" : "A"}]]
        } elseif {[regexp $inverter_pattern $cell]} {
            incr inversions
            set net [pin_net $module $instance A]
        } elseif {[regexp $and_pattern $cell] && [port_behind $module [pin_net $module $instance B]] eq "scan_mode"} {
            # An output gate that scan_mode opens
            set net [pin_net $module $instance A]
        } else {
            set end "$instance.$pin ($cell)"
            break
        }
        if {$net eq ""} { set end "$instance ($cell) with an open input"; break }
    }
    set result [list $length $inversions $flops $end $latches]
    set trace_cache($module,$index) $result
    return $result
}

# Count the scan flops of a module and of the modules it holds
proc flop_count {module} {
    global instances cells port_names scan_flops
    set count [llength $scan_flops($module)]
    foreach instance $instances($module) {
        set cell $cells($module,$instance)
        if {[info exists port_names($cell)]} { incr count [flop_count $cell] }
    }
    return $count
}

# Clock of a flop, inside the lane instance that holds it
proc flop_clock {module flop} {
    global cells port_names
    while {[regexp {^([^.]+)\.(.+)$} $flop -> head rest] && [info exists cells($module,$head)]
           && [info exists port_names($cells($module,$head))]} {
        set module $cells($module,$head)
        set flop $rest
    }
    return [clock_of $module [pin_net $module $flop CLK]]
}

# Trace every chain of the top
if {![info exists ports($top,scan_out)] || ![info exists ports($top,scan_in)]} { fail "$top has no scan_in or scan_out port" }
set chains [lsort -integer [lmap bit [lindex $ports($top,scan_out) 1] { set bit }]]
set failures {}
set findings {}
set lengths {}
set on_chains [dict create]
set report [open [file join [file dirname $lengths_file] chains.txt] w]
foreach index $chains {
    lassign [trace $top $index] length inversions flops end latches
    lappend lengths $length
    foreach flop $flops {
        if {[dict exists $on_chains $flop]} {
            lappend failures "$flop is on chains [dict get $on_chains $flop] and $index"
        }
        dict set on_chains $flop $index
    }
    if {$end ne ""} {
        lappend failures "chain $index cannot be traced, it ends at $end after $length flops"
        puts "trace_chains: chain $index, ends at $end after $length flops"
        continue
    }

    # Clock domains along the shift path
    set domains {}
    set crossings 0
    set first_crossing ""
    set previous ""
    set previous_flop ""
    foreach flop $flops {
        set domain [flop_clock $top $flop]
        if {$domain ni $domains} { lappend domains $domain }
        if {$previous ne "" && $domain ne $previous} {
            incr crossings
            if {$first_crossing eq ""} { set first_crossing "$previous_flop to $flop" }
        }
        set previous $domain
        set previous_flop $flop
    }
    puts "trace_chains: chain $index, $length flops, [llength $domains] clock [expr {[llength $domains] == 1 ? {domain} : {domains}}] ([join $domains {; }])"
    puts $report "chain $index length $length inversions $inversions"
    foreach flop $flops { puts $report "  $flop" }

    if {$length == 0} { lappend failures "chain $index holds no flop" }
    if {$inversions % 2} {
        lappend findings "chain $index inverts the shifted data (inversion count $inversions)"
    }
    if {$crossings && ![llength $latches]} {
        lappend findings "chain $index crosses clock domains $crossings times without a lockup latch, first from $first_crossing"
    }
    if {[string match *first_q* [lindex $flops end]]} {
        lappend findings "chain $index ends on the synchronizer first stage [lindex $flops end]"
    }
}
close $report

# Flops left off the chains
set total [flop_count $top]
set plain {}
foreach module $modules { lappend plain {*}$plain_flops($module) }
set chained [dict size $on_chains]
if {$chained != $total} { lappend failures "[expr {$total - $chained}] of $total scan flops are on no chain" }
if {[llength $plain]} { lappend failures "[llength $plain] flops have no scan input, such as [lindex $plain 0]" }
puts "trace_chains: $top, [llength $chains] chains, $chained of $total scan flops on chains, longest [tcl::mathfunc::max {*}$lengths]"

# Chain lengths for the testbench, one a line
set channel [open $lengths_file w]
foreach length $lengths { puts $channel $length }
close $channel

foreach finding $findings { puts "trace_chains: finding, $finding" }
if {![llength $findings]} { puts "trace_chains: no inverting chain, no clock domain crossing, no chain ending on a synchronizer first stage" }
foreach failure $failures { puts "trace_chains: $failure" }
if {[llength $failures]} { fail "[llength $failures] faults in the chains of $top" }
puts "trace_chains: PASS, [llength $chains] chains traced in [expr {([clock milliseconds] - $started) / 1000.0}] s"
