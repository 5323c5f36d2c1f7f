# Small hole fill

# Minimum enclosed area of each named layer, in square microns
proc fill_holes_min_areas {names} {
    if {![info exists ::env(PDK_ROOT)]} {
        error "fill_holes: PDK_ROOT is not set, so no minimum hole area can be read"
    }

    # The database holds MINENCLOSEDAREA as well, but its Tcl interface
    # cannot return the value. The technology LEF gives it for met1 and met2
    # only, so the hole rules of the sign-off DRC deck are read too, and the
    # larger value of the two holds.
    set lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set deck $::env(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A_mr.drc
    set areas [dict create]

    # Read MINENCLOSEDAREA from the technology LEF
    set file [open $lef]
    set layer ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*MINENCLOSEDAREA\s+([0-9.eE+-]+)} $line -> area]} {
            dict set areas $layer [list $area [file tail $lef]]
        }
    }
    close $file

    # Read the hole rules of the DRC deck
    set file [open $deck]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*m([0-9]+)\.holes\.with_area\(\s*0\s*\.\.\s*([0-9.]+)\s*\)} $line -> level area]} {
            continue
        }
        set layer met$level
        if {![dict exists $areas $layer] || $area > [lindex [dict get $areas $layer] 0]} {
            dict set areas $layer [list $area [file tail $deck]]
        }
    }
    close $file

    # Require a value for every layer
    set result [dict create]
    foreach name $names {
        if {![dict exists $areas $name]} {
            error "fill_holes: neither [file tail $lef] nor [file tail $deck] gives a minimum hole area for $name"
        }
        lassign [dict get $areas $name] area source
        puts "fill_holes: $name minimum hole area $area um2 from $source"
        dict set result $name $area
    }
    return $result
}

# Holes in the union of rectangles {x1 y1 x2 y2}, each as {area rectangles}
proc fill_holes_find {rectangles} {
    set rectangles [lsort -unique $rectangles]
    set count [llength $rectangles]

    # Skip fewer than four rectangles, which cannot enclose a hole
    if {$count < 4} {
        return {}
    }

    # Link rectangles that overlap or touch
    set order [lsort -integer -index 0 -indices $rectangles]
    for {set index 0} {$index < $count} {incr index} {
        set neighbors($index) {}
        set alive($index) 1
    }
    for {set position 0} {$position < $count} {incr position} {
        set first [lindex $order $position]
        lassign [lindex $rectangles $first] ax1 ay1 ax2 ay2
        for {set later [expr {$position + 1}]} {$later < $count} {incr later} {
            set second [lindex $order $later]
            lassign [lindex $rectangles $second] bx1 by1 bx2 by2
            if {$bx1 > $ax2} {
                break
            }
            if {$by1 <= $ay2 && $by2 >= $ay1} {
                lappend neighbors($first) $second
                lappend neighbors($second) $first
                set linked($first,$second) 1
                set linked($second,$first) 1
            }
        }
    }

    # Remove rectangles whose neighbors all overlap each other
    # Such a rectangle meets the rest of the union in one convex patch, so
    # removing it keeps every hole; a net without holes empties out here.
    set queue [array names alive]
    while {[llength $queue]} {
        set next {}
        foreach index $queue {
            if {![info exists alive($index)]} {
                continue
            }
            set around {}
            foreach neighbor $neighbors($index) {
                if {[info exists alive($neighbor)]} {
                    lappend around $neighbor
                }
            }
            set clique 1
            set size [llength $around]
            for {set i 0} {$clique && $i < $size} {incr i} {
                set one [lindex $around $i]
                for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
                    if {![info exists linked($one,[lindex $around $j])]} {
                        set clique 0
                        break
                    }
                }
            }
            if {$clique} {
                unset alive($index)
                lappend next {*}$around
            }
        }
        set queue $next
    }
    if {![array size alive]} {
        return {}
    }

    # Trace each group of rectangles that still holds a survivor
    set holes {}
    foreach start [array names alive] {
        if {[info exists seen($start)]} {
            continue
        }
        set seen($start) 1
        set stack [list $start]
        set group {}
        while {[llength $stack]} {
            set index [lindex $stack end]
            set stack [lreplace $stack end end]
            lappend group [lindex $rectangles $index]
            foreach neighbor $neighbors($index) {
                if {![info exists seen($neighbor)]} {
                    set seen($neighbor) 1
                    lappend stack $neighbor
                }
            }
        }
        lappend holes {*}[fill_holes_trace $group]
    }
    return $holes
}

# Holes of one connected group of rectangles, found on a grid of their edges
proc fill_holes_trace {rectangles} {
    set xs {}
    set ys {}
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set columns [expr {[llength $xs] - 1}]
    set rows [expr {[llength $ys] - 1}]
    set index 0
    foreach x $xs {
        set column($x) $index
        incr index
    }
    set index 0
    foreach y $ys {
        set row($y) $index
        incr index
    }

    # Mark cells under metal
    set cells [lrepeat [expr {$columns * $rows}] 0]
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        for {set j $row($y1)} {$j < $row($y2)} {incr j} {
            for {set i $column($x1)} {$i < $column($x2)} {incr i} {
                lset cells [expr {$j * $columns + $i}] 1
            }
        }
    }

    # Flood the outside from the border cells
    set stack {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            if {$j == 0 || $j == $rows - 1 || $i == 0 || $i == $columns - 1} {
                set cell [expr {$j * $columns + $i}]
                if {[lindex $cells $cell] == 0} {
                    lset cells $cell 2
                    lappend stack $cell
                }
            }
        }
    }
    fill_holes_flood cells stack $columns $rows 2

    # Collect the cells left empty into holes
    set holes {}
    set label 3
    for {set cell 0} {$cell < $columns * $rows} {incr cell} {
        if {[lindex $cells $cell] != 0} {
            continue
        }
        lset cells $cell $label
        set stack [list $cell]
        set members [fill_holes_flood cells stack $columns $rows $label]
        lappend members $cell
        set area 0
        set strips {}
        foreach member [lsort -integer $members] {
            set i [expr {$member % $columns}]
            set j [expr {$member / $columns}]
            set x1 [lindex $xs $i]
            set x2 [lindex $xs [expr {$i + 1}]]
            set y1 [lindex $ys $j]
            set y2 [lindex $ys [expr {$j + 1}]]
            incr area [expr {($x2 - $x1) * ($y2 - $y1)}]

            # Join cells along a row
            set last [lindex $strips end]
            if {[llength $last] && [lindex $last 1] == $y1 && [lindex $last 2] == $x1} {
                lset strips end 2 $x2
            } else {
                lappend strips [list $x1 $y1 $x2 $y2]
            }
        }
        lappend holes [list $area [fill_holes_stack $strips]]
        incr label
    }
    return $holes
}

# Spread a label from the cells on the stack to their empty neighbors;
# returns the cells labelled
proc fill_holes_flood {cells_name stack_name columns rows label} {
    upvar $cells_name cells $stack_name stack
    set labelled {}
    while {[llength $stack]} {
        set cell [lindex $stack end]
        set stack [lreplace $stack end end]
        set i [expr {$cell % $columns}]
        set j [expr {$cell / $columns}]
        set around {}
        if {$i > 0} { lappend around [expr {$cell - 1}] }
        if {$i < $columns - 1} { lappend around [expr {$cell + 1}] }
        if {$j > 0} { lappend around [expr {$cell - $columns}] }
        if {$j < $rows - 1} { lappend around [expr {$cell + $columns}] }
        foreach neighbor $around {
            if {[lindex $cells $neighbor] == 0} {
                lset cells $neighbor $label
                lappend stack $neighbor
                lappend labelled $neighbor
            }
        }
    }
    return $labelled
}

# Join row strips {x1 y1 x2 y2} of equal span that sit on each other
proc fill_holes_stack {strips} {
    set open [dict create]
    set done {}
    foreach strip [lsort -integer -index 1 $strips] {
        lassign $strip x1 y1 x2 y2
        set span [list $x1 $x2]
        if {[dict exists $open $span] && [lindex [dict get $open $span] 3] == $y1} {
            dict set open $span [list $x1 [lindex [dict get $open $span] 1] $x2 $y2]
            continue
        }
        if {[dict exists $open $span]} {
            lappend done [dict get $open $span]
        }
        dict set open $span $strip
    }
    return [concat $done [dict values $open]]
}

# Fill every hole of a signal net below its layer's minimum area with metal
# of the same net; returns the number of holes filled
proc fill_holes {} {
    set start [clock milliseconds]
    set block [ord::get_db_block]
    set tech [$block getTech]
    set dbu [$block getDbUnitsPerMicron]

    # Stop where this build's OpenDB Tcl interface lacks the wire shape iterator
    if {![llength [info commands ::odb::dbWireShapeItr]]} {
        error "fill_holes: the OpenDB Tcl interface has no dbWireShapeItr to read wires with"
    }

    # Choose the routing layers of the block
    set lowest [$block getMinRoutingLayer]
    set highest [$block getMaxRoutingLayer]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set level [$layer getRoutingLevel]
        if {$highest > 0 && ($level < $lowest || $level > $highest)} {
            continue
        }
        set checked($layer) [$layer getName]
        lappend names [$layer getName]
    }
    set areas [fill_holes_min_areas $names]
    foreach layer [array names checked] {
        set limit($layer) [expr {round([dict get $areas $checked($layer)] * $dbu * $dbu)}]
    }

    # Walk the signal nets
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    set visited 0
    set filled 0
    set large 0
    set filled_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr visited
        if {$visited % 50000 == 0} {
            puts "fill_holes: $visited nets read"
        }
        array unset rectangles

        # Collect wire segments and via boxes by layer
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                set layer [$shape getTechLayer]
                if {[info exists checked($layer)]} {
                    lappend rectangles($layer) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {![info exists via_boxes($via)]} {
                set via_boxes($via) {}
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[info exists checked($layer)]} {
                        lappend via_boxes($via) $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    }
                }
            }
            lassign [$shape getViaXY] x y
            foreach {layer x1 y1 x2 y2} $via_boxes($via) {
                lappend rectangles($layer) [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }

        # Add the net's special wiring, which holds earlier fills
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach part $parts {
                    set layer [$part getTechLayer]
                    if {[info exists checked($layer)]} {
                        lappend rectangles($layer) [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                    }
                }
            }
        }

        # Fill the small holes of each layer
        set net_filled 0
        foreach layer [array names rectangles] {
            if {[llength $rectangles($layer)] < 4} {
                continue
            }
            foreach hole [fill_holes_find $rectangles($layer)] {
                lassign $hole area parts
                if {$area >= $limit($layer)} {
                    incr large
                    continue
                }
                if {$net_filled == 0} {
                    set swire [odb::dbSWire_create $net ROUTED]
                }
                set x1 [lindex [lsort -integer -index 0 $parts] 0 0]
                set y1 [lindex [lsort -integer -index 1 $parts] 0 1]
                set x2 [lindex [lsort -integer -index 2 $parts] end 2]
                set y2 [lindex [lsort -integer -index 3 $parts] end 3]
                # Widen a part that is odd in both directions by one unit
                # into the net's own metal, since the database stores a
                # special wire as a path about its centre line
                foreach part $parts {
                    lassign $part left bottom right top
                    if {($right - $left) % 2 && ($top - $bottom) % 2} { incr right }
                    odb::dbSBox_create $swire $layer $left $bottom $right $top NONE
                }
                incr net_filled
                incr filled
                set text [format "%s %s box %.3f %.3f %.3f %.3f area %.4f um2" [$net getName] $checked($layer) \
                    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
                    [expr {double($area) / $dbu / $dbu}]]
                if {[llength $parts] > 1} {
                    append text " in [llength $parts] rectangles"
                }
                puts "fill_holes: $text"
            }
        }
        if {$net_filled} {
            incr filled_nets
        }
    }

    set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "fill_holes: %d signal nets checked in %.1f s, %d holes at or above the minimum area kept" \
        $visited $seconds $large]
    puts "fill_holes: $filled holes filled on $filled_nets nets"
    return $filled
}

# Fill the holes of the loaded block
fill_holes
