# Buffer pairs left by successive repairs
#
# Each repair of slew and wire length puts its buffers where the wire of its
# own step needs them and removes none of the earlier ones. On the routed
# top of r68 the core reset reached lane 3's reset stage through 41 buffers
# over 3.1 mm: the repairs at placement, after the tree and on the routes
# had each put one beside the last, in groups of two or three within 10 um,
# and the path took 8.8 ns (recovery -0.691 ns at sign-off of r69). The
# design held 704 such pairs within 20 um, 119 of them between two slew
# buffers.
#
# A pair is a repair buffer (a buf or clkbuf cell that a repair named)
# whose output drives one pin only, the input of
# another repair buffer standing within buffer_pair_reach um. The weaker of
# the two goes (the later one where both are alike), so that the stronger
# drives the wire that the pair drove. Buffers that another step put in for
# a purpose of its own (port, pin, antenna, hold and scan buffers) stay.
# Call between eco_begin and eco_end (flow/scripts/eco_round.tcl); the
# repairs that follow size and buffer again where the wire needs it.

set buffer_pair_reach 20.0
set buffer_pair_prefixes {load_slew rebuffer wire max_length max_cap split}

proc buffer_pair_repair {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__buf_* $master] && ![string match sky130_fd_sc_hd__clkbuf_* $master]} { return 0 }
    if {[$inst isDoNotTouch]} { return 0 }
    set name [$inst getName]
    foreach prefix $::buffer_pair_prefixes {
        if {[string match $prefix* $name]} { return 1 }
    }
    return 0
}

proc buffer_pair_strength {inst} {
    regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
    return $drive
}

proc buffer_pair_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The repair buffer that a repair buffer alone drives, or ""
proc buffer_pair_next {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "A" || ![buffer_pair_repair $next]} { return "" }
    return $next
}

# Remove the weaker buffer of each pair, in passes until none is left, and
# return the number removed. A buffer that the removal refuses stays, and
# the passes end when one removes nothing.
proc buffer_pairs_remove {} {
    set block [ord::get_db_block]
    set reach [expr {$::buffer_pair_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set removed 0
    set refused [dict create]
    while {1} {
        set taken $refused
        set doomed {}
        foreach inst [$block getInsts] {
            if {![buffer_pair_repair $inst] || [dict exists $taken [$inst getName]]} continue
            set next [buffer_pair_next $inst]
            if {$next eq "" || [dict exists $taken [$next getName]]} continue
            lassign [buffer_pair_centre $inst] x0 y0
            lassign [buffer_pair_centre $next] x1 y1
            if {abs($x0 - $x1) + abs($y0 - $y1) > $reach} continue
            dict set taken [$inst getName] 1
            dict set taken [$next getName] 1
            if {[buffer_pair_strength $inst] < [buffer_pair_strength $next]} {
                lappend doomed [$inst getName]
            } else {
                lappend doomed [$next getName]
            }
        }
        if {![llength $doomed]} break
        remove_buffers {*}[get_cells $doomed]
        set gone 0
        foreach name $doomed {
            if {[$block findInst $name] eq "NULL"} { incr gone } else { dict set refused $name 1 }
        }
        incr removed $gone
        if {!$gone} break
    }
    puts "buffer_pairs: $removed repair buffers removed from pairs within $::buffer_pair_reach um, [dict size $refused] refused"
    return $removed
}
