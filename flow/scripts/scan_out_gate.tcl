# Scan output gates

# Each scan output passes an AND gate with scan_mode and a port buffer, so in
# functional mode the ports stay low and the chain ends, which toggle with
# the logic, have no path to a port. Without the gates the lanes' chain ends
# reached scan_out at -0.8 ns against the 4.3 ns functional output budget
# (r12 flat timing).
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

# Find the buffered scan_mode net behind its port buffer
set mode_port [$block findBTerm scan_mode]
if {$mode_port eq "NULL"} { error "scan_out_gate: no scan_mode port" }
set mode_net [$mode_port getNet]
set loads {}
foreach iterm [$mode_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {[llength $loads] == 1 && [regexp {^input(_scan_mode|[0-9]+)$} [[[lindex $loads 0] getInst] getName]]} {
    set mode_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Gate every scan output beside its port
set core [$block getCoreArea]
set gates 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    # Move the chain's end onto a net of its own, so that the port keeps its
    # net and that net's name
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} { error "scan_out_gate: [$bterm getName] is not connected" }
    set chain_net [odb::dbNet_create $block "scan_out_chain_$index"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $chain_net
        }
    }
    if {![llength [$chain_net getITerms]]} { error "scan_out_gate: [$bterm getName] has no driver" }
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]

    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    [$gate findITerm X] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_port_buffer_$index"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $port_net
    $buffer setDoNotTouch 1

    set pins [$bterm getBPins]
    if {![llength $pins]} { error "scan_out_gate: [$bterm getName] has no pin" }
    set box [[lindex $pins 0] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$and_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$and_master getHeight])}]
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr gates
}
if {!$gates} { error "scan_out_gate: no scan_out ports" }

# Keep repair from removing the scan input buffers too
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match scan_in_buffer_* [[$iterm getInst] getName]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
global_connect
puts "scan_out_gate: $gates scan outputs gated with [$mode_net getName]"
