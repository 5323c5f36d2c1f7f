# Placement regions

# The front end holds most of the top's logic. Left to itself, the placer
# spreads its adder trees up the strips beside the banks, 2 mm from its own
# registers. During global placement the front end, the AXI registers, the
# control and the clock and reset unit are held in the band below the
# lanes, next to their pins and the lanes' broadcast pins, and the hub's
# depth paths in the avenue between the lanes' north pins and the banks,
# which they otherwise left for a corner of the die. The regions go again
# after global placement, so repair and legalization are free.
source $::env(OUTLINE_DIR)/outline.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
dict with ::outline {}

# Buffer the ports here, so the south port buffers can join a region
buffer_ports

# Give scan_mode its buffer by hand, since case analysis keeps buffer_ports
# off it
set mode_port [$block findBTerm scan_mode]
set mode_net [$mode_port getNet]
set mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] input_scan_mode]
set mode_inner [odb::dbNet_create $block scan_mode_buffered]
foreach iterm [$mode_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $mode_inner
    }
}
[$mode_buffer findITerm A] connect $mode_net
[$mode_buffer findITerm X] connect $mode_inner
set pin_box [[lindex [$mode_port getBPins] 0] getBBox]
$mode_buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [$core yMin])}]
$mode_buffer setPlacementStatus PLACED
global_connect

set ::port_buffers_restore 0
source flow/scripts/keep_port_buffers.tcl

# Cells of a region: the units' own cells, and the logic in their fan-in, or
# in that of the seeds, up to the next register, macro or port, unless
# another region has it
proc is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 1 }
    return [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}]
}
proc collect {include exclude {seeds {}}} {
    set members {}
    set queue $seeds
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp $include $name] && ![regexp $exclude $name] && [$inst getRegion] eq "NULL"} {
            dict set members $name $inst
            if {![llength $seeds]} { lappend queue $inst }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $members [$source getName]] || [is_boundary $source]} continue
                if {[$source getRegion] ne "NULL"} continue
                dict set members [$source getName] $source
                lappend queue $source
            }
        }
    }
    return $members
}
proc um {value} { expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# South logic, with the south port buffers
# The hub's result counters (cycles and fragments of a render) join them,
# beside the AXI registers that read them: from the avenue their 64 bits
# crossed the lane row in the 20 um channels between the lanes (r33). Their
# reset register comes too: sharing the phase unit's, the reset crossed the
# lane row twice and missed recovery at sign-off of r39 and r42.
set members [collect {^u_(front_end|axi_regs|control|clock_reset)\.|^g_lane_reset|^u_hub\.u_count_reset\.|^u_hub\.u_phase\.(fragment_total_q|cycle_total_q|low_full_q|last_write_q|fragments|cycles|u_fragment_gate|u_cycle_gate|u_last_write_gate|u_result_gate)} {^$}]
set buffers 0
foreach bterm [$block getBTerms] {
    if {[string match tile_* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
        dict set members [$inst getName] $inst
        incr buffers
    }
}

# Band below the lanes and block below the camera column
set camera_y [$core yMax]
set shadow_y [$core yMax]
set lane_bottom [$core yMax]
set lane_y [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match u_hub.u_camera*.u_sram.* [$inst getName]]} { set camera_y [expr {min($camera_y, [$box yMin])}] }
    if {[string match u_hub.u_shadow*.u_sram.* [$inst getName]]} { set shadow_y [expr {min($shadow_y, [$box yMin])}] }
    if {[[$inst getMaster] getName] eq "smr_lane"} {
        set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
        set lane_y [expr {max($lane_y, [$box yMax])}]
    }
}

# Leave a channel along the lanes' pin faces for the buffers that repair
# puts on the broadcast and lookup buses. Without it the band was full when
# repair came, and the legalizer moved those buffers into the avenue, 1.5 mm
# from their wires.
set pin_channel [expr {round(30 * $dbu)}]
set band_top [expr {$lane_bottom - $pin_channel}]

set region [odb::dbRegion_create $block south_logic]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_top
dict for {name inst} $members { $region addInst $inst }
puts [format "regions: south logic, %d cells with %d port buffers, band to %.1f um" \
    [dict size $members] $buffers [um $band_top]]

# The hub in the avenue, above the lanes' pin channel, with the bank
# controllers: held beside their banks (r27 to r32), their request and
# lookup buses, about 260 nets a shadow bank, climbed the channels between
# the bank columns, which overflowed; from the avenue only the SRAMs' own
# pins climb. The strips between the banks keep their rows for the buffers
# beside the SRAMs' pins.
set members [collect {^u_hub\.} {u_sram\.u_macro$}]
# Below the shadow columns the avenue reaches up to the banks, which stand
# higher than the camera column by the keep-out.
set avenue_bottom [expr {$lane_y + $pin_channel}]
set avenue_top [expr {$camera_y - round($halo * $dbu)}]
set shadow_top [expr {$shadow_y - round($halo * $dbu)}]
set shadow_right [expr {[$core xMin] + round(($bank_edge + $column_pitch + $sram_long + $bank_channel / 2) * $dbu)}]

set region [odb::dbRegion_create $block avenue]
odb::dbBox_create $region [$core xMin] $avenue_bottom [$core xMax] $avenue_top
odb::dbBox_create $region [$core xMin] $avenue_top $shadow_right $shadow_top
dict for {name inst} $members { $region addInst $inst }
puts [format "regions: avenue, %d cells, from y %.1f to %.1f um, below the shadow columns to %.1f um" \
    [dict size $members] [um $avenue_bottom] [um $avenue_top] [um $shadow_top]]

# Cells that no region took: with the region that most of their neighbours
# are in, else the avenue. These are mostly the request logic between the
# hub's registers and the bank controllers' port registers.
proc neighbour_region {inst} {
    set votes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set region [[$other getInst] getRegion]
            if {$region ne "NULL"} { dict incr votes [$region getName] }
        }
    }
    set best ""
    dict for {name count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} { set best $name }
    }
    return $best
}
set loose {}
foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && ![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} { lappend loose $inst }
}
set placed 0
foreach pass {1 2 3} {
    set left {}
    foreach inst $loose {
        set name [neighbour_region $inst]
        if {$name eq ""} { lappend left $inst; continue }
        [$block findRegion $name] addInst $inst
        incr placed
    }
    set loose $left
}
foreach inst $loose { [$block findRegion avenue] addInst $inst }
puts "regions: $placed loose cells joined their neighbours' regions, [llength $loose] the avenue"
