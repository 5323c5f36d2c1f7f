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

    # Lane: height from the top's lane column, four lanes and three
    # channels high, width from the area
    set die_height [setting LANE_HEIGHT]
    set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
    set core_width [snap_up [expr {$placed_area / $utilization / $core_height}] $site_width]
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
    set lane_halo 5.44

    # Lane column: four lanes stacked with their setup faces east and their
    # crossbar faces west; it sets the core's height
    set lane_column [expr {4 * $lane_height + 3 * $channel + 2 * $lane_halo}]
    set core_height [snap_up $lane_column $row_height]

    # Bank block west of the hub spine: two columns of six banks, unrotated
    # and mirrored in pairs, so that facing pin faces share a strip that runs
    # east into the spine. From the SRAM's LEF, 87 signal pins lie by a
    # bank's port 0 face and 36 by its port 1 face, so a strip between two
    # port 0 faces carries about 348 nets, one between two port 1 faces 144
    # and one at the core's edge, which takes port 1 faces, 72. The core
    # height left over by the banks and their halos goes to the strips' rows
    # in those shares: five units to each port 0 strip, two to each port 1
    # strip between the rows and one to each edge strip.
    set bank_pitch [expr {$sram_short + 2 * $halo}]
    set strip_unit [expr {($core_height - 6 * $bank_pitch) / 21.0}]
    if {$strip_unit < 5} { error "outline: strips of $strip_unit um between the banks" }
    set column_gap [setting BANK_COLUMN_GAP]
    set bank_block [expr {2 * ($sram_long + 2 * $halo) + $column_gap}]

    # Spine and front-end band
    set spine [setting SPINE_WIDTH]
    set front_end [setting FRONT_END_WIDTH]
    set core_width [snap_up [expr {$bank_block + $spine + $lane_width + 2 * $lane_halo + $front_end}] $site_width]

    # Fixed areas: banks with their halos, lanes, keep-out
    set bank_area [expr {12 * ($sram_short + 2 * $halo) * ($sram_long + 2 * $halo)}]
    set lane_area [expr {4 * $lane_width * $lane_height}]
    set die_width [expr {$core_width + 2 * $margin_x}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set core "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"
    set free_area [expr {$die_width * $die_height - $bank_area - $lane_area - $keepout * $keepout}]

    set shape [dict create die_width $die_width die_height $die_height \
        sram_long $sram_long sram_short $sram_short halo $halo keepout $keepout channel $channel \
        lane_width $lane_width lane_height $lane_height lane_halo $lane_halo \
        strip_unit $strip_unit column_gap $column_gap spine $spine front_end $front_end]
    puts [format "outline: strip unit %.2f um, spine %.2f um, front end %.2f um, free area %.0f um2 (%.1f%% used), die %.3f mm2, aspect %.3f" \
        $strip_unit $spine $front_end $free_area [expr {100 * $placed_area / $free_area}] \
        [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]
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
