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

# Banks stand two halos apart, but rows are cut only close to them, so the
# bank controllers can sit beside the pin faces
set row_halo $::env(SRAM_ROW_HALO)
set sram_master [[ord::get_db] findMaster $sram]
set sram_short [expr {double([$sram_master getHeight]) / $dbu}]
set sram_long [expr {double([$sram_master getWidth]) / $dbu}]

# Lanes in one row above the front end, all in the same orientation
set lanes [macros_of smr_lane {u_lane([0-9]+)$}]
if {[llength $lanes] != 4} { error "macros: found [llength $lanes] lanes" }
set index 0
foreach lane $lanes {
    set x [expr {$core_lx + $index * ($lane_width + $channel)}]
    place_with_halo $lane $x [expr {$core_ly + $front_end + $lane_halo}] R0 [expr {$channel / 2}] $lane_halo
    incr index
}

# Shadow banks in two columns of four rows above the hub avenue,
# unrotated and mirrored in pairs, so facing port faces share a strip. A
# rotated bank's pins are met4 stubs across the met4 tracks, which the
# router cannot enter (no access point on any pin of the rotated banks, r12).
set shadow [macros_of $sram {u_shadow([0-9]+)\.}]
if {[llength $shadow] != 8} { error "macros: found [llength $shadow] shadow banks" }
foreach bank $shadow number {0 1 2 3 4 5 6 7} {
    set column [expr {$number % 2}]
    set row [expr {$number / 2}]
    set x [expr {$core_lx + $bank_edge + $column * $column_pitch}]
    set y [expr {$core_uy - $strip - $halo - $sram_short - (3 - $row) * $row_pitch}]
    set orient [expr {$row % 2 ? "R0" : "MX"}]
    place_with_halo $bank $x $y $orient $row_halo $row_halo
    set shadow_x$column $x
    if {$row == 0} { set shadow_bottom $y }
}

# Camera banks in a column under the keep-out, mirrored in pairs so that
# facing port faces share a strip
set camera [macros_of $sram {u_camera([0-9]+)\.}]
if {[llength $camera] != 4} { error "macros: found [llength $camera] camera banks" }
set x [expr {$core_lx + $bank_edge + 2 * $column_pitch}]
set top [expr {$die_uy - $keepout - $strip - $halo - $sram_short}]
foreach bank $camera number {0 1 2 3} {
    set y [expr {$top - (3 - $number) * ($sram_short + 2 * $halo + $strip)}]
    set orient [expr {$number % 2 ? "R0" : "MX"}]
    place_with_halo $bank $x $y $orient $row_halo $row_halo
    if {$number == 0} { set camera_bottom $y }
}
set camera_x $x

# The channels between the bank columns and at the ends of the row carry
# routing only: no rows from the foot of the lower column's halo to the
# core's top edge, so that placement leaves their vertical tracks to the
# wires of the upper banks
set columns [list $shadow_x0 $shadow_x1 $camera_x]
set bottoms [list $shadow_bottom $shadow_bottom $camera_bottom]
set channels [list [list $core_lx $shadow_x0 $shadow_bottom]]
foreach left {0 1} {
    set right [expr {$left + 1}]
    lappend channels [list [expr {[lindex $columns $left] + $sram_long}] [lindex $columns $right] \
        [expr {min([lindex $bottoms $left], [lindex $bottoms $right])}]]
}
lappend channels [list [expr {$camera_x + $sram_long}] $core_ux $camera_bottom]
foreach channel $channels {
    lassign $channel from to bottom
    set lx [expr {$from == $core_lx ? $core_lx : $from + $row_halo}]
    set ux [expr {$to == $core_ux ? $core_ux : $to - $row_halo}]
    set ly [expr {$bottom - $halo}]
    cut_rows_in $lx $ly $ux $core_uy
    puts [format "macros: routing channel (%.2f, %.2f) to (%.2f, %.2f)" $lx $ly $ux $core_uy]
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
