# Keep repair from removing or replacing the port buffers

# Every signal port but the clock keeps the buffer that buffer_ports (or
# the top's region hook) put beside it. On the routed top of r12 repair had
# hung logic straight on 27 input ports, and on the routed lane of the rate
# RTL it replaced the buffer of bcast_valid by two inverters.
# A buf_1 or buf_2 becomes a buf_4 first, since repair cannot size them
# once they are kept: on the placed lane of r19 the kept buf_1 of
# bcast_valid needed a second buffer behind it.

set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set block [ord::get_db_block]

# Give a buffer back to every port that timing-driven placement left
# without one (bcast_valid of the lane in r18, behind two inverters, and
# bcast_ready in r23)
proc is_port_buffer {inst} { regexp {^(input|output)} [$inst getName] }
# The top's region hook runs this before the scan chains are stitched and
# gives back no buffer there, since the stitch and gate hooks rewire the
# scan ports' buffers after it. Ports that match ::port_buffers_skip keep
# what they have.
set restored 0
if {[info exists ::port_buffers_restore] && !$::port_buffers_restore} { set ports {} } else { set ports [$block getBTerms] }
set skipped [expr {[info exists ::port_buffers_skip] ? $::port_buffers_skip : {}}]
foreach bterm $ports {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    if {[lsearch -exact [lmap pattern $skipped { string match $pattern [$bterm getName] }] 1] >= 0} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    set masters [lmap inst $cells { [$inst getMaster] getName }]
    # Skip a port tied off until the scan chains reach it
    if {[lsearch -glob $masters *__conb_*] >= 0} continue
    if {![llength $cells] || [llength [lsearch -all -inline -not [lmap inst $cells { is_port_buffer $inst }] 1]] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -buffer_name input -net_name input_net
    } else {
        # Put an output's buffer at its pin, so that repair can mend the net
        # behind it: left by its driver, the buffers of scan_out[6] and
        # scan_out[7] drove 2 mm to their pins in r24
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax]) / double($dbu)}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax]) / double($dbu)}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] -location [list $x $y] -buffer_name output -net_name output_net
    }
    incr restored
}
puts "keep_port_buffers: $restored port buffers restored"

# Keep every port buffer
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    foreach iterm [$net getITerms] {
        if {[is_port_buffer [$iterm getInst]]} {
            set inst [$iterm getInst]
            if {[regexp {__buf_[12]$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} { $inst swapMaster $strong }
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "keep_port_buffers: $kept port buffers kept from repair"
