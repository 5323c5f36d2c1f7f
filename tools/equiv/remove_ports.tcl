# Output ports off a netlist copy

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh remove_ports.tcl IN OUT MODULE PORT..."
    exit 1
}
lassign $argv source target module
set ports [lrange $argv 3 end]

set in [open $source r]
set text [read $in]
close $in

# Find the module's header and its declarations
set start [string first "module $module\(" $text]
if {$start < 0} { set start [string first "module $module " $text] }
if {$start < 0} { puts stderr "remove_ports: no module $module in $source"; exit 1 }
set header_end [string first ");" $text $start]
set body_end [string first "endmodule" $text $header_end]
set header [string range $text $start $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    # Drop the name from the port list
    set count [regsub -all "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1} header]
    if {$count == 0} { incr count [regsub -all ",\\s*$port\\s*\\)" $header ")" header] }
    if {$count != 1} { puts stderr "remove_ports: port $port not found in the header of $module"; exit 1 }

    # Declare it as a wire instead
    set count [regsub -line "^(\\s*)output(\\s+\[^;\]*\\m$port\\s*;)" $body {\1wire\2} body]
    if {$count != 1} { puts stderr "remove_ports: no output declaration of $port in $module"; exit 1 }
    puts "remove_ports: $module.$port is now a wire"
}

set out [open $target w]
puts -nonewline $out [string range $text 0 [expr {$start - 1}]]
puts -nonewline $out $header
puts -nonewline $out $body
puts -nonewline $out [string range $text $body_end end]
close $out
