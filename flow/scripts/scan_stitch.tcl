# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find this level's own chains: scan inputs that nothing reads yet, and
# scan outputs that a tie cell holds low
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} continue
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL"} { error "scan_stitch: scan_in\[$index\] has no scan_out" }
    lappend chains $index
}
set chains [lsort -integer $chains]
if {![llength $chains]} { error "scan_stitch: no free scan ports" }

# Flops by clock domain. Flops behind the test clock multiplexer, on the
# divided clock, get chains of their own, so no shift path crosses between
# the two clock trees.
proc clock_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {df[rsx]tp_} $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { dict set found [$inst getName] 1 }
            } elseif {[regexp {__(sdlclkp|dlclkp|buf|clkbuf|inv|clkinv)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}
set divided {}
foreach inst [$block getInsts] {
    if {[string match *u_clock_mux.u_cell [$inst getName]]} {
        set divided [clock_sinks [[$inst findITerm X] getNet]]
    }
}
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df[rsx]tp_[0-9]$} [[$inst getMaster] getName]]} continue
    if {[dict exists $divided [$inst getName]]} { lappend axi_flops $inst } else { lappend core_flops $inst }
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
set axi_chains [expr {[llength $axi_flops] ? max(1, round(double([llength $chains]) * [llength $axi_flops] / $total)) : 0}]
set core_chains [expr {[llength $chains] - $axi_chains}]
puts "scan_stitch: $total flops, [llength $axi_flops] on axi_clk, chains [join $chains ,]"

# Order flops along serpentine bands, so each chain stays compact
proc serpentine {flops bands} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band [expr {max(1, ([$core yMax] - [$core yMin]) / $bands)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Split an ordered list into parts of nearly equal length
proc split_list {items parts} {
    set result {}
    set count [llength $items]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $count / $parts}]
        set last [expr {($part + 1) * $count / $parts - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

# Order flops up one half of a column and down the other, so that both
# ends of the chain lie by the south edge, next to its ports
proc by_location {flops axis} {
    set keyed [lmap inst $flops { list [lindex [$inst getLocation] $axis] $inst }]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}
proc columns {flops parts} {
    set result {}
    foreach column [split_list [by_location $flops 0] $parts] {
        lassign [split_list $column 2] up down
        lappend result [concat [by_location $up 1] [lreverse [by_location $down 1]]]
    }
    return $result
}

set groups {}
if {$core_chains > 0 && [info exists ::env(SCAN_COLUMNS)]} {
    lappend groups {*}[columns $core_flops $core_chains]
} elseif {$core_chains > 0} {
    lappend groups {*}[split_list [serpentine $core_flops [expr {2 * $core_chains}]] $core_chains]
}
if {$axi_chains > 0} { lappend groups {*}[split_list [serpentine $axi_flops [expr {2 * $axi_chains}]] $axi_chains] }

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} { return $net }
    set block [ord::get_db_block]
    set name "scan_net_[[$iterm getInst] getId]"
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
    return $net
}

# A buffer between a scan port and its flop, as on every other port
proc port_buffer {name from to near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $to
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Wire each chain from its input port through the flops to its output port
foreach index $chains flops $groups {
    # Keep a synchronizer's first stage off the end of a chain
    if {[llength $flops] > 1 && [string match *first_q* [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    set in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in connect $port_net
    }
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    port_buffer "scan_in_buffer_$index" $port_net $net [lindex $flops 0]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [net_of [$inst findITerm Q]]
    }

    # Free the output port from its tie cell and hang it on the last flop
    set out [$block findBTerm "scan_out\[$index\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        set loads 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
                    set other 0
                    foreach pin [$tie getITerms] {
                        set pin_net [$pin getNet]
                        if {$pin_net ne "NULL" && $pin_net ne $old && [$pin getSigType] eq "SIGNAL"} { incr other }
                    }
                    if {!$other} { odb::dbInst_destroy $tie }
                }
            }
            odb::dbNet_destroy $old
        }
    }
    set name "scan_out\[$index\]"
    if {[$block findNet $name] ne "NULL"} { set name "scan_out_port_$index" }
    set port_net [odb::dbNet_create $block $name]
    $out connect $port_net
    port_buffer "scan_out_buffer_$index" $net $port_net [lindex $flops end]
    puts "scan_stitch: chain $index, [llength $flops] flops"
}

# Supply pins of the port buffers
global_connect
