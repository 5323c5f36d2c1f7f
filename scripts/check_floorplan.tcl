# Floorplan targets

set level $::env(DESIGN_NAME)
set layout $::env(CHECK_LAYOUT)
puts "check_floorplan: $level, $layout"

# Load the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] { read_lef $lef }
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set passed 0
set failed 0

# Misses that signoff/pending lists as floorplan_ITEM_LEVEL stay misses,
# but do not fail the check
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(floorplan_\S+)} $line -> key]} { lappend pending $key }
    }
    close $file
}
set listed 0

proc result {ok name text} {
    if {$ok} {
        incr ::passed
        set word PASS
    } elseif {"floorplan_${name}_$::level" in $::pending} {
        incr ::listed
        set word "MISS (pending)"
    } else {
        incr ::failed
        set word FAIL
    }
    puts "check_floorplan: $word $name: $text"
}

proc um {value} { expr {double($value) / $::dbu} }

proc overlaps {box lx ly ux uy} {
    expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Sort instances into cells, taps and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Utilization: cells and taps over the rows, which cover exactly the area
# that macros, halos, channels and the keep-out leave free
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set target [expr {$level eq "smr_lane" ? 60.0 : 55.0}]
set utilization [expr {100.0 * $cell_area / $row_area}]
result [expr {abs($utilization - $target) <= 5.0}] utilization \
    [format "%.1f%% of %.0f um2 free area (target %.0f%%, within 5 points)" $utilization $row_area $target]

# Routing layers of the flow and of every shape in the layout
set top_layer [expr {$level eq "smr_lane" ? "met4" : "met5"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result [expr {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] layers \
    "flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (target met1 to $top_layer)"
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend above [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend above [$bterm getName] }
        }
    }
}
result [expr {![llength $above]}] layer_shapes "[llength $above] shapes above $top_layer [lrange [lsort -unique $above] 0 4]"

# Supplies: every shape of both nets, macro pins included, joined to the grid
set open_nets {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend open_nets $net }
}
result [expr {![llength $open_nets]}] supply "nets with unconnected shapes: [expr {[llength $open_nets] ? $open_nets : {none}}]"

# Pin sides
proc side {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    return east
}
if {$level eq "smr_lane"} {
    set rules {{^(lookup_open|lk_|dp_|wr_|lane_eop)} north {} south}
} else {
    set rules {{^tile_} east {} south}
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach {pattern expected} $rules {
        if {$pattern eq "" || [regexp $pattern $name]} break
    }
    incr count
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [side $bterm] ne $expected} { lappend wrong "$name" }
}
result [expr {![llength $wrong]}] pin_sides "[expr {$count - [llength $wrong]}] of $count pins on their sides [lrange $wrong 0 4]"

# Scan chains: every flop a scan flop, each chain traced from its output
# port back to its input port through buffers, inverters and the output
# gates that scan_mode opens
proc mode_gate_input {inst} {
    if {![regexp {__and2_[0-9]+$} [[$inst getMaster] getName]]} { return "" }
    set inputs {}
    set gated 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[source_of [$iterm getNet]] eq [list port scan_mode]} { incr gated } else { lappend inputs [$iterm getNet] }
    }
    if {$gated == 1 && [llength $inputs] == 1} { return [lindex $inputs 0] }
    return ""
}
proc source_of {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set gated [mode_gate_input $inst]
        if {$gated ne ""} { set net $gated; continue }
        if {![regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_[0-9]+$} $master]} { return [list inst $inst [[$driver getMTerm] getName]] }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { return [list none ""] }
        set net $next
    }
}
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df[rsx]tp_} $master]} { lappend plain [$inst getName] }
    if {[regexp {^sky130_fd_sc_hd__se?df[rsx]tp_} $master]} { incr scan_flops }
}
set lengths {}
set faults {}
set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} { lappend faults "scan_out\[$index\] open"; continue }
    set length 0
    set end ""
    while {1} {
        lassign [source_of $net] kind object pin
        if {$kind ne "inst"} { set end [list $kind $object]; break }
        set master [$object getMaster]
        if {[$master isBlock]} {
            # A lane's chain: on from the lane's scan input of the same index
            # as the scan output it came out of
            if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> inner]} { set end [list pin [$object getName]/$pin]; break }
            set net [[$object findITerm "scan_in\[$inner\]"] getNet]
            incr length -1000000
            continue
        }
        if {$pin ne "Q" || [$object findITerm SCD] eq "NULL"} { set end [list cell [$object getName]]; break }
        incr length
        set net [[$object findITerm SCD] getNet]
        if {$net eq "NULL"} { set end [list open [$object getName]]; break }
    }
    if {$end ne [list port "scan_in\[$index\]"]} { lappend faults "chain $index ends at $end" }
    if {$length > 0} { lappend lengths $length; incr chained $length }
}
if {[llength $plain]} { lappend faults "[llength $plain] flops without scan, such as [lindex $plain 0]" }
if {$chained != $scan_flops} { lappend faults "$chained of $scan_flops scan flops on chains" }
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result [expr {![llength $faults] && [llength $lengths]}] scan_chains \
    "[llength $lengths] chains of $lengths flops (longest $longest) [lrange $faults 0 3]"

if {$level eq "smr_top"} {

    # Keep-out in the north-east corner
    set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
    set lx [expr {[$die xMax] - $keepout}]
    set ly [expr {[$die yMax] - $keepout}]
    set ux [$die xMax]
    set uy [$die yMax]
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $lx $ly $ux $uy]} { lappend inside [$inst getName] }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $lx $ly $ux $uy]} { lappend inside [$row getName] }
    }
    result [expr {![llength $inside]}] keepout_cells "[llength $inside] cells or rows in the keep-out [lrange $inside 0 4]"

    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy && ![$blockage isSoft]} { set covered 1 }
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] <= $lx && [$box yMin] <= $ly && [$box xMax] >= $ux && [$box yMax] >= $uy} {
            lappend blocked [[$box getTechLayer] getName]
        }
    }
    set routed {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getRoutingLevel] <= 3 && [overlaps $shape $lx $ly $ux $uy]} { lappend routed [$net getName] }
            }
        }
    }
    set layers_blocked [expr {"met1" in $blocked && "met2" in $blocked && "met3" in $blocked}]
    result [expr {$covered && $layers_blocked && ![llength $routed]}] keepout_routing \
        "placement blockage $covered, routing blockages on [lsort $blocked], [llength $routed] supply shapes on met1 to met3"

    # Macro orientation
    set shadow {}
    set camera {}
    set lanes {}
    foreach inst $macros {
        set name [$inst getName]
        if {[regexp {u_shadow([0-9]+)\.} $name -> number]} { lappend shadow [list $number $inst] }
        if {[regexp {u_camera([0-9]+)\.} $name -> number]} { lappend camera [list $number $inst] }
        if {[regexp {u_lane([0-9]+)$} $name -> number]} { lappend lanes [list $number $inst] }
    }
    set faults {}
    foreach entry [lsort -integer -index 0 $shadow] {
        lassign $entry number inst
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} { lappend faults "[$inst getName] $orient" }
        set orients($number) $orient
    }
    # Banks above one another face each other in pairs
    foreach number {0 1 4 5} {
        set above [expr {$number + 2}]
        if {[info exists orients($number)] && [info exists orients($above)]
            && $orients($number) eq $orients($above)} {
            lappend faults "shadow $number and $above not mirrored"
        }
    }
    foreach entry $camera {
        set inst [lindex $entry 1]
        if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "[$inst getName] [$inst getOrient]" }
    }
    set lane_orients [lsort -unique [lmap entry $lanes { [lindex $entry 1] getOrient }]]
    if {[llength $lane_orients] != 1} { lappend faults "lanes in $lane_orients" }
    set counts "[llength $shadow] shadow, [llength $camera] camera, [llength $lanes] lanes"
    if {[llength $shadow] != 8 || [llength $camera] != 4 || [llength $lanes] != 4} { lappend faults $counts }
    result [expr {![llength $faults]}] macro_orientation "$counts; [llength $faults] faults [lrange $faults 0 3]"

    # Channels between the lanes
    set boxes [lsort -integer -index 0 [lmap entry $lanes { set box [[lindex $entry 1] getBBox]; list [$box xMin] [$box xMax] [$box yMin] }]]
    set widths {}
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        lappend widths [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]]
    }
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : 0}]
    set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0}]
    set rows [lsort -unique [lmap box $boxes { lindex $box 2 }]]
    result [expr {[llength $widths] == 3 && $widest <= 25.0 && $narrowest >= 0.0 && [llength $rows] == 1}] channels \
        "lane channels $widths um in [llength $rows] row (at most 25 um)"
}

puts "check_floorplan: $passed passed, $listed missed and listed in signoff/pending, $failed failed"
if {$failed} { exit 1 }
