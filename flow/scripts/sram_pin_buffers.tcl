# SRAM pin buffers and global routing resources

source flow/scripts/pre_global_route.tcl

# Time the shift mode too, for the hold repair after global routing
source flow/scripts/timing_modes.tcl
timing_modes $::env(RESULTS_DIR)/4_cts.sdc

# Drive each SRAM input from a buffer beside its pin, which repair keeps.
# The SRAM's pins take only 0.06 um2 of gate area, and a net that reached a
# pin over the macro on met5 broke the via4 antenna rule there (36 nets in
# r12), where no diode can stand. The long wire now ends on a buffer in the
# rows, which the antenna repair can protect. In r13 the pins whose driver
# stood within 40 um kept no buffer, and repair later drove five of them
# from the far side of the macro.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
source flow/scripts/beside_pin.tcl
set rows [beside_pin_rows]

set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue

        set pin_box [$iterm getBBox]

        # Insert the buffer beside the face that holds the pin, just outside
        # the halo and level with the pin (flow/scripts/beside_pin.tcl)
        set index [llength $buffers]
        set pin_net [odb::dbNet_create $block "sram_pin_net_$index"]
        $iterm disconnect
        $iterm connect $pin_net
        set buffer [odb::dbInst_create $block $buffer_master "sram_pin_buffer_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        $buffer setLocation {*}[beside_pin $rows $macro_box $pin_box $halo [$buffer_master getWidth]]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        $pin_net setDoNotTouch 1
        lappend buffers [list $buffer $iterm]
    }
}
puts "sram_pin_buffers: [llength $buffers] buffers"

# Diodes beside the lanes' input pins, legalized with the buffers
source flow/scripts/lane_pin_diodes.tcl

# Legalize the new buffers and diodes
detailed_placement
global_connect
check_placement
puts "sram_pin_buffers: farthest buffer [beside_pin_farthest $buffers] um from its pin"
puts "lane_pin_diodes: farthest diode [beside_pin_farthest $::lane_pin_diodes] um from its pin"
