# Upper layers for the long nets of the front-end band (laypnr)
#
# On the routed top of r42, 439 of the 526 nets that broke the 0.75 ns slew
# limit were driven from the top of the front-end band, just under the
# lanes' south faces, and ran along it for 250 to 1,500 um on met1 and met2,
# whose resistance per um is about five times that of met3 and fifty times
# that of met5; a buf_16 there gave 2.58 ns at the far pin of a 1.5 mm net.
# met5 carried 15% of its capacity. Nets with a pin in the band
# (LONG_NET_BAND_TOP, um) and a half perimeter over LONG_NET_REACH (um) are
# routed on met3 to met5, and nets that repair buffers later take the
# setting over.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {$::env(LONG_NET_REACH) * $dbu}]
set band_top [expr {$::env(LONG_NET_BAND_TOP) * $dbu}]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    if {[tcl::mathfunc::min {*}$ys] > $band_top} continue
    set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$half_perimeter > $reach} { lappend long_nets [$net getName] }
}
if {[llength $long_nets]} { set_net_routing -layers met3-met5 $long_nets }
puts "long_net_layers: [llength $long_nets] nets on met3 to met5"
