# Macro placement, halos and keep-out

source $::env(OUTLINE_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
dict with ::outline {}

# Remove the rows, or the parts of rows, that lie in a rectangle (um)
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] lx ly ux uy
    set least [expr {20 * $dbu}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $lx || [$box xMin] >= $ux || [$box yMax] <= $ly || [$box yMin] >= $uy} continue
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_lx [$box xMin]
        set row_ux [$box xMax]
        set row_ly [$box yMin]
        odb::dbRow_destroy $row
        set left [expr {($lx - $row_lx) / $width}]
        if {$left * $width >= $least} {
            odb::dbRow_create $block ${name}_w $site $row_lx $row_ly $orient HORIZONTAL $left $width
        }
        set start [expr {$row_lx + (($ux - $row_lx + $width - 1) / $width) * $width}]
        set right [expr {($row_ux - $start) / $width}]
        if {$right * $width >= $least} {
            odb::dbRow_create $block ${name}_e $site $start $row_ly $orient HORIZONTAL $right $width
        }
    }
}

# Find the macros by master and order them by their instance number
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName] -> number]} continue
        lappend found [list $number $inst]
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc place_with_halo {inst x y orient halo_x halo_y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    cut_rows_in [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]
    puts [format "macros: %-40s %-6s at (%.2f, %.2f)" [$inst getName] $orient $lx $ly]
}

set sram sky130_sram_2kbyte_1rw1r_32x512_8
set row_height 2.72
set site_width 0.46
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# Banks keep their whole halo free of rows, so that the halos carry the
# strips' through wires
set sram_master [[ord::get_db] findMaster $sram]

# Lanes stacked in a column east of the spine, all in the same orientation,
# setup faces east toward the front end and crossbar faces west toward the
# spine; the channels between them take no rows
set lanes [macros_of smr_lane {u_lane([0-9]+)$}]
if {[llength $lanes] != 4} { error "macros: found [llength $lanes] lanes" }
set bank_block [expr {2 * ($sram_long + 2 * $halo) + $column_gap}]
set lane_x [snap [expr {$core_lx + $bank_block + $spine + $lane_halo}] $site_width]
set index 0
foreach lane $lanes {
    set y [expr {$core_ly + $lane_halo + $index * ($lane_height + $channel)}]
    place_with_halo $lane $lane_x $y R0 $lane_halo $lane_halo
    if {$index < 3} {
        cut_rows_in $lane_x [expr {$y + $lane_height}] [expr {$lane_x + $lane_width}] [expr {$y + $lane_height + $channel}]
    }
    incr index
}

# Banks in two columns of six rows, unrotated, MX and R0 in turn from the
# bottom, so that port 0 faces meet in the strips above the even rows and
# port 1 faces in the strips above the odd rows, and the edge strips take
# port 1 faces. A rotated bank's pins are met4 stubs across the met4
# tracks, which the router cannot enter (no access point on any pin of the
# rotated banks, r12). The shadow banks take the column beside the spine
# and the middle rows of the outer one, the camera banks the outer
# column's end rows.
set shadow [macros_of $sram {u_shadow([0-9]+)\.}]
if {[llength $shadow] != 8} { error "macros: found [llength $shadow] shadow banks" }
set camera [macros_of $sram {u_camera([0-9]+)\.}]
if {[llength $camera] != 4} { error "macros: found [llength $camera] camera banks" }
set inner_x [snap [expr {$core_lx + $halo + $sram_long + 2 * $halo + $column_gap}] $site_width]
set outer_x [snap [expr {$core_lx + $halo}] $site_width]
set slots [list \
    [list $outer_x [lindex $camera 0]] [list $inner_x [lindex $shadow 0]] \
    [list $outer_x [lindex $camera 1]] [list $inner_x [lindex $shadow 1]] \
    [list $outer_x [lindex $shadow 6]] [list $inner_x [lindex $shadow 2]] \
    [list $outer_x [lindex $shadow 7]] [list $inner_x [lindex $shadow 3]] \
    [list $outer_x [lindex $camera 2]] [list $inner_x [lindex $shadow 4]] \
    [list $outer_x [lindex $camera 3]] [list $inner_x [lindex $shadow 5]]]
set strips [list 1 5 2 5 2 5 1]
set y [expr {$core_ly + $strip_unit}]
foreach row {0 1 2 3 4 5} {
    set bank_y [snap [expr {$y + $halo}] $row_height]
    set orient [expr {$row % 2 ? "R0" : "MX"}]
    foreach slot [lrange $slots [expr {2 * $row}] [expr {2 * $row + 1}]] {
        lassign $slot x bank
        place_with_halo $bank $x $bank_y $orient $halo $halo
    }
    set y [expr {$y + $sram_short + 2 * $halo + [lindex $strips [expr {$row + 1}]] * $strip_unit}]
}

# Keep-out in the north-east corner: no rows, no placement and no routing
# on met1 to met3
set keepout_lx [expr {$die_ux - $keepout}]
set keepout_ly [expr {$die_uy - $keepout}]
cut_rows_in $keepout_lx $keepout_ly $die_ux $die_uy
set box [list [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] [expr {round($die_ux * $dbu)}] [expr {round($die_uy * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach layer {met1 met2 met3} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}
puts [format "macros: keep-out (%.2f, %.2f) to (%.2f, %.2f)" $keepout_lx $keepout_ly $die_ux $die_uy]
