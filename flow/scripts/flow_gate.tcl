#!/usr/bin/env tclsh
# Flow slack and routing against the pending list

package require json

set level [lindex $argv 0]
set stage [lindex $argv 1]
set logs [lindex $argv 2]

# Figures a stage is judged on: name, metrics file, key, and whether the
# figure must be at least zero or exactly zero. Hold is judged once the
# clock tree stands, at global routing, since the placed figure has ideal
# clocks and hold repair follows the tree. The detailed routing stage ends
# before the post-route repair.
set figures(place) {
    placed_setup 3_5_place_dp detailedplace__timing__setup__ws slack
}
set figures(detail) {
    tree_setup   5_1_grt      globalroute__timing__setup__ws   slack
    tree_hold    5_1_grt      globalroute__timing__hold__ws    slack
    route_drc    5_2_route    detailedroute__route__drc_errors count
}
set figures(route) [concat $figures(detail) {
    routed_setup 6_report     finish__timing__setup__ws        slack
    routed_hold  6_report     finish__timing__hold__ws         slack
}]
if {![info exists figures($stage)]} {
    puts "flow_gate: FAIL $level: unknown stage '$stage'"
    exit 1
}

# Rows of the project's own keys: flow_NAME_LEVEL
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
foreach {name stem key kind} $figures($stage) {
    set path [file join $logs $stem.json]
    if {![file exists $path]} {
        puts "flow_gate: FAIL $level $name: no metrics file $path"
        incr failed
        continue
    }
    set file [open $path]
    set metrics [json::json2dict [read $file]]
    close $file
    if {![dict exists $metrics $key]} {
        puts "flow_gate: FAIL $level $name: no figure $key in $path"
        incr failed
        continue
    }
    set value [dict get $metrics $key]
    set row flow_${name}_$level
    if {$kind eq "slack"} {
        set met [expr {$value >= 0}]
        set text [format "%s %s slack %.3f ns" $level $name $value]
    } else {
        set met [expr {$value == 0}]
        set text [format "%s %s %d" $level $name $value]
    }
    if {$met} {
        puts "flow_gate: PASS $text"
        incr passed
    } elseif {$row in $pending} {
        puts "flow_gate: PASS $text, listed as $row"
        incr passed
    } else {
        puts "flow_gate: FAIL $text, not listed in signoff/pending"
        incr failed
    }
}
puts "flow_gate: $stage, $passed passed, $failed failed"
exit [expr {$failed > 0}]
