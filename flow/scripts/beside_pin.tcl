# Place a cell that serves a macro pin beside the face that holds the pin

# The face is the side of the macro's box nearest the pin. The cell aims at
# the spot just outside the macro's halo on that face, level with the pin
# along the face, and takes the nearest site of any row to that spot. Where
# the face has no rows outside its halo (a bank against the core's edge),
# that is the nearest row of a strip beside the macro.

# Rows as boxes, read once for a block
proc beside_pin_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
    }
    return $rows
}

# Origin {x y} of a cell of the given width for a pin of a macro, in
# database units; rows from beside_pin_rows
proc beside_pin {rows macro_box pin_box halo width} {
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set faces [list \
        west  [expr {$pin_x - [$macro_box xMin]}] \
        east  [expr {[$macro_box xMax] - $pin_x}] \
        south [expr {$pin_y - [$macro_box yMin]}] \
        north [expr {[$macro_box yMax] - $pin_y}]]
    set face west
    set least [lindex $faces 1]
    foreach {name distance} $faces {
        if {$distance < $least} { set face $name; set least $distance }
    }
    switch $face {
        west  { set x [expr {[$macro_box xMin] - $halo - $width}]; set y $pin_y }
        east  { set x [expr {[$macro_box xMax] + $halo}]; set y $pin_y }
        south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro_box yMin] - $halo - 1}] }
        north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$macro_box yMax] + $halo}] }
    }

    # Nearest site: a row's height holds the aim, or its nearest edge is
    # taken
    set best {}
    set best_distance {}
    foreach row $rows {
        lassign $row lx ly ux uy site
        if {$ux - $lx < $width} continue
        set cx [expr {min(max($x, $lx), $ux - $width)}]
        set cx [expr {$lx + (($cx - $lx) / $site) * $site}]
        if {$y >= $ly && $y < $uy} {
            set dy 0
        } else {
            set dy [expr {min(abs($y - $ly), abs($y - $uy))}]
        }
        set distance [expr {abs($cx - $x) + $dy}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $cx $ly]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "beside_pin: no row takes a cell of width $width" }
    return $best
}

# Largest distance in um from a placed cell's centre to its macro pin, over
# pairs of {cell iterm}
proc beside_pin_farthest {pairs} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set far 0
    foreach pair $pairs {
        lassign $pair inst iterm
        set box [$inst getBBox]
        set pin [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
            + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]
        set far [expr {max($far, $distance)}]
    }
    return [format %.1f [expr {double($far) / $dbu}]]
}
