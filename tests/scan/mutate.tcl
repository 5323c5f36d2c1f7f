# Scan chain faults in a netlist

if {$argc != 4} {
    puts "mutate: usage: tclsh mutate.tcl swap|tie|invert|stuck|enable CHAINS_FILE NETLIST OUTPUT"
    exit 1
}
lassign $argv kind chains_file netlist output

proc fail {message} {
    puts "mutate: FAIL, $message"
    exit 1
}

# Take two neighbouring flops from the middle of the second chain
set channel [open $chains_file]
set chain -1
set flops {}
set all_flops {}
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} continue
    if {$chain == 1} { lappend flops [string trim $line] }
    lappend all_flops [string trim $line]
}
close $channel
if {[llength $flops] < 4} { fail "chain 1 of $chains_file has [llength $flops] flops" }
set middle [expr {[llength $flops] / 2}]
set first [lindex $flops $middle]
set second [lindex $flops [expr {$middle + 1}]]

set channel [open $netlist]
set text [read $channel]
close $channel

# Bounds of an instance statement, escaped name or not
proc statement {name} {
    global text
    set start [string first "\\$name " $text]
    if {$start < 0} { set start [string first " $name (" $text] }
    if {$start < 0} { fail "no instance $name" }
    return [list $start [string first ";" $text $start]]
}

proc pin_of {name pin} {
    global text
    lassign [statement $name] start end
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" [string range $text $start $end] -> net]} { fail "$name has no pin $pin" }
    return $net
}

proc connect {name pin net} {
    global text
    lassign [statement $name] start end
    if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" [string range $text $start $end] -> place]} { fail "$name has no pin $pin" }
    lassign $place from to
    set text [string replace $text [expr {$start + $from}] [expr {$start + $to}] $net]
}

# Apply the fault
switch $kind {
    swap {
        set first_net [pin_of $first SCD]
        set second_net [pin_of $second SCD]
        connect $first SCD $second_net
        connect $second SCD $first_net
        puts "mutate: swap, SCD of $first and $second exchanged"
    }
    tie {
        connect $first SCD 1'b0
        puts "mutate: tie, SCD of $first tied low"
    }
    invert {
        set net [pin_of $first SCD]
        connect $first SCD scan_fault_net
        set end [string last "endmodule" $text]
        set text [string replace $text $end $end " wire scan_fault_net;\n sky130_fd_sc_hd__inv_1 scan_fault_inverter (.A($net), .Y(scan_fault_net));\ne"]
        puts "mutate: invert, inverter added before SCD of $first"
    }
    stuck {
        # Hold the first flop with a reset in reset
        foreach flop $all_flops {
            lassign [statement $flop] start end
            if {[string first ".RESET_B(" [string range $text $start $end]] >= 0} break
        }
        connect $flop RESET_B 1'b0
        puts "mutate: stuck, $flop held in reset"
    }
    enable {
        connect $first SCE 1'b0
        puts "mutate: enable, SCE of $first tied low"
    }
    default {
        fail "unknown fault $kind"
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
