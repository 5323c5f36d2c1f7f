# One round of repair on a routed database: what changed is placed and
# routed again, and nothing else moves

# Pins and places of a net
proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [list [$bterm getName]] }
    return [lsort $pins]
}

# Record every signal net and placed cell; call ahead of the repair. The
# fillers come out and incremental global routing starts.
proc eco_begin {} {
    set block [ord::get_db_block]
    set ::eco_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        dict set ::eco_nets [$net getName] [eco_net_signature $net]
    }
    set ::eco_masters [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set ::eco_masters [$inst getName] [[$inst getMaster] getName] }
    }
    remove_fillers
    global_route -start_incremental
}

# Legalize the new and resized cells and the tie cells, which keep a free
# site on each side, take the wires off every net whose pins changed or
# moved, and route those nets (route_args for detailed_route), with one
# round of antenna repair. Moving every cell left 44,098 violations for
# detailed routing on the lane of r13. Returns the number of nets routed
# again.
proc eco_end {route_args} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__conb_* $master]} continue
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source flow/scripts/pad_ties.tcl
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {[dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq [eco_net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }

    global_route -end_incremental
    detailed_route {*}$route_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route {*}$route_args
    }
    return $changed
}
