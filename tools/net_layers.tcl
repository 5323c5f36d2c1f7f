# Routing layers of long nets and SRAM pin nets (laypnr)
#
# Sourced before global routing of the top, once the SRAM pin buffers
# stand. set_net_routing holds a net to a range of layers, and the nets
# that repair puts behind new buffers take the range over.
#
# Long nets can be held to met3 to met5 (LONG_NET_REACH). On the routed
# top of r58, 67 of the nets over the slew limit ran 1.3 to 1.6 mm from
# the spine to the front-end band along the channels between the lanes,
# almost all of it on met1, and the next beat's nets ran up the band on
# met1 and met2. Over the lanes no repeater can stand, and a met1 wire
# there has about five times the resistance of a met3 wire of the same
# length.
#
# Nets from an SRAM pin buffer to its pin can be held to met1 to met3
# (SRAM_PIN_NET_LAYERS). The address pins of port 0 and port 1 lie on the
# banks' side faces, across halos without rows, so these nets climb up to
# 200 um beside the bank. On met4 they broke the side-area antenna rule at
# 33 pins on r58 (ratio up to 4,988 against 2,956 with a diode); a met2
# wire of that length has under half the side area.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# A reach of 0, or no SRAM pin net layers, leaves those nets free
set reach [expr {$::env(LONG_NET_REACH) * $dbu}]

set long {}
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    # Clock nets keep the tree's own layers
    if {[string match clknet_* $name]} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1; break }
    }
    if {$clock} continue
    if {[string match sram_pin_net_* $name]} {
        if {$::env(SRAM_PIN_NET_LAYERS) ne ""} { lappend pins $name }
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$reach > 0 && $span > $reach} { lappend long $name }
}
if {[llength $long]} { set_net_routing -layers $::env(LONG_NET_LAYERS) $long }
if {[llength $pins]} { set_net_routing -layers $::env(SRAM_PIN_NET_LAYERS) $pins }
puts "net_layers: [llength $long] long nets and [llength $pins] SRAM pin nets held to layers"
