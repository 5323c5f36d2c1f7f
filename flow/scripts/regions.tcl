# Placement regions

# The front end holds most of the top's logic. Left to itself, the placer
# spreads its adder trees into the strips between the banks, 2 mm from its
# own registers. During global placement the front end, the AXI registers,
# the control and the clock and reset unit are held in the band east of the
# lanes, against the lanes' setup faces, and the hub west of the lanes, in
# the spine and the strips between the banks. The regions go again after
# global placement, so repair and legalization are free.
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

# Lane column
set lane_west [$core xMax]
set lane_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smr_lane"} continue
    set box [$inst getBBox]
    set lane_west [expr {min($lane_west, [$box xMin])}]
    set lane_east [expr {max($lane_east, [$box xMax])}]
}

# Add the buffers of the south ports that match a pattern
proc add_port_buffers {members_name pattern} {
    upvar $members_name members
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
            dict set members [$inst getName] $inst
            incr count
        }
    }
    return $count
}

# Leave a channel along the lanes' pin faces for the buffers that repair
# puts on the broadcast and lookup buses. Without it the band was full when
# repair came, and the legalizer moved those buffers 1.5 mm from their
# wires (r26).
set pin_channel [expr {round(30 * $dbu)}]
set lane_halo_dbu [expr {round($lane_halo * $dbu)}]

# Each lane's copy of the broadcast register in the band beside that
# lane, so that it drives only short wires into its own lane. The
# broadcast of r48 drove all four lanes from one register over 2.9 mm and
# broke the slew limit on 963 pins. The copies may take the band's whole
# width: held in a strip of 120 um along the lanes (r53), the next beat's
# wires to all four copies ran in that strip and overflowed it.
set band_west [expr {$lane_east + $lane_halo_dbu + $pin_channel}]
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smr_lane"} continue
    if {![regexp {^u_lane([0-9]+)$} [$inst getName] -> index]} continue
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block broadcast_copy_$index]
    odb::dbBox_create $region $band_west [$box yMin] [$core xMax] [$box yMax]
    set prefix "u_front_end.u_broadcast.g_copy\\\[$index\\\].*"
    foreach member [$block getInsts] {
        if {![string match $prefix [string map {\\ {}} [$member getName]]]} continue
        $region addInst $member
        incr copies
    }
}
puts "regions: $copies cells of the broadcast copies beside their lanes"

# Front-end logic, with the south port buffers
# The hub's result counters join it, beside the AXI registers that read
# them, with their own reset register: sharing the phase unit's, the reset
# crossed the lanes twice and missed recovery at sign-off of r39 and r42.
set members [collect {^u_(front_end|axi_regs|control|clock_reset)\.|^g_lane_reset|^u_hub\.u_count_reset\.|^u_hub\.u_phase\.(fragment_total_q|cycle_total_q|low_full_q|last_write_q|fragments|cycles|u_fragment_gate|u_cycle_gate|u_last_write_gate|u_result_gate)} {^$}]
set buffers 0
foreach pattern {clk rst_n axi_rst_n vtx_* s_axi_* irq axi_phase scan_*} {
    incr buffers [add_port_buffers members $pattern]
}

set region [odb::dbRegion_create $block front_end_band]
odb::dbBox_create $region [expr {$lane_east + $lane_halo_dbu + $pin_channel}] [$core yMin] [$core xMax] [$core yMax]
dict for {name inst} $members { $region addInst $inst }
puts [format "regions: front-end band, %d cells with %d port buffers, east of x %.1f um" \
    [dict size $members] $buffers [um [expr {$lane_east + $lane_halo_dbu + $pin_channel}]]]

# The hub in the spine and the strips, with the bank controllers beside
# their banks and the lookup pipeline between the banks and the lanes'
# crossbar faces
set members [collect {^u_hub\.} {u_sram\.u_macro$}]
set region [odb::dbRegion_create $block hub]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {$lane_west - $lane_halo_dbu - $pin_channel}] [$core yMax]
dict for {name inst} $members { $region addInst $inst }
puts [format "regions: hub, %d cells, west of x %.1f um" [dict size $members] [um [expr {$lane_west - $lane_halo_dbu - $pin_channel}]]]

# Cells that no region took: with the region that most of their neighbours
# are in, else the hub. These are mostly the request logic between the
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
foreach inst $loose { [$block findRegion hub] addInst $inst }
puts "regions: $placed loose cells joined their neighbours' regions, [llength $loose] the hub"
