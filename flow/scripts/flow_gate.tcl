#!/usr/bin/env tclsh
# Placed slack against the pending list

package require json

set level [lindex $argv 0]
set metrics [lindex $argv 1]
set file [open $metrics]
set figures [json::json2dict [read $file]]
close $file

# Rows of the project's own keys: flow_setup_LEVEL and flow_hold_LEVEL
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(flow_\S+)} $line -> key]} { lappend pending $key }
    }
    close $file
}

set failed 0
set passed 0
foreach {kind key} {setup detailedplace__timing__setup__ws hold detailedplace__timing__hold__ws} {
    if {![dict exists $figures $key]} {
        puts "flow_gate: FAIL $level $kind: no figure $key in $metrics"
        incr failed
        continue
    }
    set slack [dict get $figures $key]
    set row flow_${kind}_$level
    if {$slack >= 0} {
        puts [format "flow_gate: PASS %s %s slack %.3f ns" $level $kind $slack]
        incr passed
    } elseif {$row in $pending} {
        puts [format "flow_gate: PASS %s %s slack %.3f ns, listed as %s" $level $kind $slack $row]
        incr passed
    } else {
        puts [format "flow_gate: FAIL %s %s slack %.3f ns, not listed in signoff/pending" $level $kind $slack]
        incr failed
    }
}
puts "flow_gate: $passed passed, $failed failed"
exit [expr {$failed > 0}]
