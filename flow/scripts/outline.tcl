# Outline from measured areas

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "outline: $name is not set" }
    return $::env($name)
}

# Snap a length up to a pitch, in um
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

set level [setting DESIGN_NAME]
set out [setting OUTLINE_DIR]
set utilization [setting TARGET_UTILIZATION]
set site_width 0.46
set row_height 2.72
puts "outline: $level at [expr {100 * $utilization}]% utilization"

# Load the synthesized netlist
read_lef [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] { read_lef $lef }
foreach lib [setting LIB_FILES] { read_liberty $lib }
read_verilog [setting OUTLINE_NETLIST]
link_design $level

# Measure cell area, with every flop as its scan twin
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set flops 0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr macros [$master getName]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df[rsx]tp_[0-9])$} $name -> kind]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$kind]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
        incr flops
    }
}
set growth [setting CELL_GROWTH]
set placed_area [expr {($cell_area + $scan_area) * $growth}]
puts [format "outline: cells %.0f um2, %d flops add %.0f um2 as scan flops, %.0f um2 placed with %.0f%% for taps and repair" \
    $cell_area $flops $scan_area $placed_area [expr {100 * ($growth - 1)}]]

set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

if {$level eq "smr_lane"} {

    # Lane: width from the three bank columns above the lane row (an
    # unrotated SRAM of 683.1 um, a routing channel at each end of the row
    # and between the columns), height from the area
    set bank_row [expr {3 * 683.1 + 2 * [setting BANK_EDGE] + 2 * [setting BANK_CHANNEL]}]
    set channel [setting LANE_CHANNEL]
    set width [expr {($bank_row - 3 * $channel) / 4}]
    set core_width [expr {floor(($width - 2 * $margin_x) / $site_width) * $site_width}]
    set core_height [snap_up [expr {$placed_area / $utilization / $core_width}] $row_height]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set core "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"
    set shape [dict create die_width $die_width die_height $die_height]

} else {

    # Top: fixed blocks from the LEFs
    set sram [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
    set lane [$db findMaster smr_lane]
    set sram_long [expr {double([$sram getWidth]) / $dbu}]
    set sram_short [expr {double([$sram getHeight]) / $dbu}]
    set lane_width [expr {double([$lane getWidth]) / $dbu}]
    set lane_height [expr {double([$lane getHeight]) / $dbu}]
    set halo [setting MACRO_HALO]
    set keepout [setting KEEPOUT_SIZE]
    set channel [setting LANE_CHANNEL]
    set front_end [snap_up [setting FRONT_END_HEIGHT] $row_height]
    set avenue [snap_up [setting AVENUE_HEIGHT] $row_height]

    # Three bank columns stand above the lane row: two of shadow banks and
    # the camera column, unrotated, with routing channels between the
    # columns and at the ends of the row, so that the lane row is as wide
    # as they are
    set lane_row [expr {4 * $lane_width + 3 * $channel}]
    set bank_channel [setting BANK_CHANNEL]
    set column_pitch [expr {$sram_long + $bank_channel}]
    set bank_edge [setting BANK_EDGE]
    set bank_row [expr {3 * $sram_long + 2 * $bank_edge + 2 * $bank_channel}]
    if {abs($lane_row - $bank_row) > 10} { error "outline: lane row $lane_row um does not match three bank columns of $bank_row um" }
    set strip [setting STRIP_WIDTH]

    # Banks in four rows a column, mirrored in pairs, so that facing port
    # faces share a strip; a strip under the core's top edge and one under
    # the keep-out
    set row_pitch [expr {$sram_short + 2 * $halo + $strip}]
    set shadow_height [expr {4 * $row_pitch}]
    set camera_height [expr {$shadow_height + $keepout}]
    set core_width [snap_up [expr {max($lane_row, $bank_row)}] $site_width]

    # Fixed areas inside the core: banks and lanes with their halos, the
    # channels between the lanes and the keep-out
    set lane_halo 5.44
    set bank_area [expr {($sram_short + 2 * $halo) * ($sram_long + 2 * $halo)}]
    set lane_area [expr {$lane_row * ($lane_height + 2 * $lane_halo)}]
    set fixed [expr {12 * $bank_area + $lane_area + $keepout * $keepout}]

    # The front-end band, the hub avenue below the camera column and the
    # camera column under the keep-out set the height; below the shadow
    # columns the avenue is taller by the keep-out
    set core_height [snap_up [expr {$front_end + $lane_height + 2 * $lane_halo + $avenue + $camera_height}] $row_height]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set core "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"

    set shape [dict create die_width $die_width die_height $die_height strip $strip \
        front_end $front_end avenue $avenue row_pitch $row_pitch lane_row $lane_row column_pitch $column_pitch bank_channel $bank_channel bank_edge $bank_edge sram_long $sram_long \
        lane_width $lane_width lane_height $lane_height lane_halo $lane_halo halo $halo keepout $keepout \
        channel $channel]
    set free_area [expr {$core_width * $core_height - $fixed}]
    puts [format "outline: strips %.2f um, front end %.2f um, avenue %.2f um, free area %.0f um2 (%.1f%% used)" \
        $strip $front_end $avenue $free_area [expr {100 * $placed_area / $free_area}]]
}

dict set shape margin_x $margin_x
dict set shape margin_y $margin_y
dict set shape cell_area $cell_area
dict set shape scan_area $scan_area
dict set shape flops $flops
puts [format "outline: die %.2f x %.2f um, core %s" $die_width $die_height $core]

# Write the settings for the flow and the hooks
set file [open $out/outline.mk w]
puts $file "export DIE_AREA = 0 0 [format %.2f $die_width] [format %.2f $die_height]"
puts $file "export CORE_AREA = [join [lmap value $core {format %.2f $value}]]"
close $file
set file [open $out/outline.tcl w]
puts $file [list set ::outline $shape]
close $file
