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
set die [$block getDieArea]
set passed 0
set listed 0
set failed 0

# Read the pending list: the project's own rows are floorplan_ITEM_LEVEL
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(floorplan_\S+)} $line -> key]} { lappend pending $key }
    }
    close $file
} else {
    puts "check_floorplan: no signoff/pending, so no miss is listed"
}

# A failed item fails the check unless signoff/pending lists its key
proc result {ok name figure limit {detail ""}} {
    set key floorplan_${name}_$::level
    if {$ok} {
        incr ::passed
        puts [string trimright "check_floorplan: PASS $name $figure $limit $detail"]
    } elseif {$key in $::pending} {
        incr ::listed
        puts "check_floorplan: FAIL $name $figure $limit $detail (key $key, listed in signoff/pending)"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL $name $figure $limit $detail (key $key, not listed in signoff/pending)"
    }
}

# Run one item. An item that cannot be measured fails, listed or not.
proc check {name limit body} {
    if {[catch {uplevel 1 $body} message]} {
        incr ::failed
        puts "check_floorplan: FAIL $name unmeasured $limit ([string map {\n { }} $message])"
    }
}

proc um {value} { expr {double($value) / $::dbu} }

# A size from the flow's settings (um)
proc setting {name} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "the flow's setting $name is not a size: '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
    }
    return $::env($name)
}

# The first few names of a list, to close a detail
proc list_of {names} {
    if {![llength $names]} { return ")" }
    set more [expr {[llength $names] > 4 ? " and [expr {[llength $names] - 4}] more" : ""}]
    return ": [join [lrange $names 0 3] {, }]$more)"
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {box lx ly ux uy} {
    lassign $box box_lx box_ly box_ux box_uy
    expr {$box_lx < $ux && $box_ux > $lx && $box_ly < $uy && $box_uy > $ly}
}

# Intersect a box with a rectangle; empty when they do not overlap
proc clip {box lx ly ux uy} {
    lassign $box box_lx box_ly box_ux box_uy
    set box [list [expr {max($box_lx, $lx)}] [expr {max($box_ly, $ly)}] [expr {min($box_ux, $ux)}] [expr {min($box_uy, $uy)}]]
    lassign $box lx ly ux uy
    expr {$lx < $ux && $ly < $uy ? $box : {}}
}

# Area of the union of boxes (um2), exact on the grid of their edges, so
# that overlapping halos count once
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach box $boxes {
                lassign $box lx ly ux uy
                if {$lx <= $x0 && $ux >= $x1 && $ly <= $y0 && $uy >= $y1} {
                    incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    expr {double($area) / $::dbu / $::dbu}
}

# Read the level's limits: the [[goal]] tables and the top routing layer.
# Every line must parse, since a goal that is misread is not checked.
set goals {}
set top_layer ""
check limits_file - {
    set name signoff/$level.limits.toml
    set file [open $name]
    set lines [split [read $file] \n]
    close $file
    set table ""
    set number 0
    foreach line $lines {
        incr number
        set line [string trim [regsub {^([^"#]*("[^"]*"[^"#]*)*)#.*$} $line {\1}]]
        if {$line eq ""} continue
        if {[regexp {^\[\[\s*([\w.]+)\s*\]\]$} $line -> table]} {
            if {$table eq "goal"} { lappend goals {} }
            continue
        }
        if {[regexp {^\[\s*([\w.]+)\s*\]$} $line -> table]} continue
        if {![regexp {^([\w.]+)\s*=\s*(.+)$} $line -> key value]} {
            error "$name line $number does not parse: $line"
        }
        if {$table ni {goal routing}} continue
        if {[regexp {^"([^"]*)"$} $value -> text]} {
            set value $text
        } elseif {![string is double -strict $value]} {
            error "$name line $number has a value that is neither a string nor a number: $line"
        }
        if {$table eq "routing" && $key eq "top_layer"} { set top_layer $value }
        if {$table eq "goal"} { lset goals end [dict replace [lindex $goals end] $key $value] }
    }
    puts "check_floorplan: $name has [llength $goals] goals, top routing layer [expr {$top_layer eq "" ? "none" : $top_layer}]"
}

# Find the goals of one figure
proc goals_for {figure} {
    lmap entry $::goals { expr {[dict exists $entry figure] && [dict get $entry figure] eq $figure ? $entry : [continue]} }
}
proc goal {figure} {
    set found [goals_for $figure]
    if {[llength $found] != 1} { error "signoff/$::level.limits.toml has [llength $found] goals for $figure" }
    lindex $found 0
}

# Hold a figure to a goal's min and max; returns {ok limit}
proc within {entry figure} {
    set ok 1
    set limit ""
    if {[dict exists $entry min]} {
        set ok [expr {$figure >= [dict get $entry min]}]
        set limit ">=[dict get $entry min]"
    }
    if {[dict exists $entry max]} {
        set ok [expr {$ok && $figure <= [dict get $entry max]}]
        set limit [expr {$limit eq "" ? "<=[dict get $entry max]" : "[dict get $entry min]..[dict get $entry max]"}]
    }
    if {$limit eq ""} { error "the goal for [dict get $entry figure] has neither min nor max" }
    list $ok $limit
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]

# Outline: the die's area at both levels, its aspect at the top, where
# the lane's limits give none. A goal that is needed and missing fails.
foreach {name figure_name unit} {die_area die_area_um2 um2 die_aspect die_aspect ""} {
    if {$name eq "die_aspect" && $level ne "smr_top" && ![llength [goals_for $figure_name]]} continue
    check $name "goal $figure_name" {
        set entry [goal $figure_name]
        if {$name eq "die_area"} {
            set figure [format %.0f $die_area]
        } elseif {![dict exists $entry value] || [string map {" " ""} [dict get $entry value]] ne "die_width_um/die_height_um"} {
            error "the die_aspect goal is not die_width_um / die_height_um"
        } else {
            set figure [format %.3f [expr {$die_width / $die_height}]]
        }
        lassign [within $entry $figure] ok limit
        result $ok $name $figure$unit $limit$unit [format "(die %.2f x %.2f um)" $die_width $die_height]
    }
}

# Sort the instances: blocks by master, every other instance a cell
set lanes {}
set srams {}
set others {}
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        switch -- [$master getName] {
            smr_lane { lappend lanes $inst }
            sky130_sram_2kbyte_1rw1r_32x512_8 { lappend srams $inst }
            default { lappend others $inst }
        }
        continue
    }
    # Taps count, since they take row sites as any cell does
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
}
puts [format "check_floorplan: %d lanes, %d SRAMs, %d other blocks, %.0f um2 of cells" \
    [llength $lanes] [llength $srams] [llength $others] $cell_area]

# Keep-out in the north-east corner of the top's die
proc keepout {} {
    set die [[ord::get_db_block] getDieArea]
    set size [expr {round([setting KEEPOUT_SIZE] * $::dbu)}]
    list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]
}

# Utilization. At the top, cells over the die less the lanes, the SRAMs
# with their halos clipped to the die, and the keep-out. In the lane,
# cells over the core, the flow's sense of the word: the margin to the die
# holds the pins and no rows, and does not grow with the cells.
set target [expr {$level eq "smr_top" ? 55 : 60}]
check utilization ">=$target%" {
    if {$unplaced} { error "$unplaced cells are not placed" }
    if {$level eq "smr_lane"} {
        set core [$block getCoreArea]
        set free [expr {[um [$core dx]] * [um [$core dy]]}]
        set base core
    } else {
        set halo [expr {round([setting MACRO_HALO] * $dbu)}]
        set taken [list [keepout]]
        foreach inst $lanes { lappend taken [clip [box_of $inst] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] }
        foreach inst $srams {
            lassign [box_of $inst] lx ly ux uy
            lappend taken [clip [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]] \
                [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        }
        set free [expr {$die_area - [union_area $taken]}]
        set base "free area"
    }
    set utilization [expr {100.0 * $cell_area / $free}]
    set rounded [expr {round($utilization)}]
    result [expr {$rounded >= $target}] utilization "$rounded%" ">=$target%" \
        [format "(%.1f%%: %.0f um2 of cells over %.0f um2 of %s)" $utilization $cell_area $free $base]
}

# Routing layers of the flow, and no shape above the top layer
check layers "met1-$top_layer" {
    if {$top_layer eq ""} { error "signoff/$level.limits.toml has no top routing layer" }
    set figure "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
    result [expr {$figure eq "met1-$top_layer"}] layers $figure "met1-$top_layer"
}
check layer_shapes 0 {
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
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
    result [expr {![llength $above]}] layer_shapes [llength $above] 0 "(shapes above $top_layer[list_of [lsort -unique $above]]"
}

# Supplies: every shape of both nets, macro pins included, joined to the grid
check supply 0 {
    set open_nets {}
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend open_nets $net }
    }
    result [expr {![llength $open_nets]}] supply [llength $open_nets] 0 "(supply nets with unconnected shapes[list_of $open_nets]"
}

# Pin sides: the die edge that a pin touches
proc side {bterm} {
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { return unplaced }
    lassign [box_of $bterm] lx ly ux uy
    set die [[ord::get_db_block] getDieArea]
    if {$ly <= [$die yMin]} { return south }
    if {$uy >= [$die yMax]} { return north }
    if {$lx <= [$die xMin]} { return west }
    if {$ux >= [$die xMax]} { return east }
    return inside
}
# A port whose net reaches a lane through buffers, inverters, delay cells
# and the scan output gates: an input port forward to its loads, an output
# port back to its driver
proc is_pass_cell {inst} {
    expr {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
        || [string match scan_out_gate* [$inst getName]]}
}
proc port_reaches_lane {bterm} {
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {$output != [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] eq "smr_lane"} { return 1 }
                if {![is_pass_cell $inst]} continue
                foreach other [$inst getITerms] {
                    if {$output == [$other isOutputSignal]} continue
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [string match *scan_mode* [$other_net getName]]} continue
                    lappend next $other_net
                }
            }
        }
        set nets $next
    }
    return 0
}

# The lanes' scan ports stand on the east edge beside their lanes, the
# top's own on the south edge
set opposite {south north north south west east east west}
check pin_sides 0 {
    if {$level eq "smr_lane"} {
        set groups {setup {^(clk|rst_n|scan_|lane_id|cfg_|bcast_)} crossbar {^(lookup_open|lk_|dp_|wr_|lane_eop)}}
    } else {
        set groups {lane_scan {^lane_scan:} control {^(vtx_|s_axi_|irq$|axi_phase$|rst_n$|axi_rst_n$|clk$|scan_)} tile {^tile_}}
        array set face {control south tile east lane_scan east}
    }
    set wrong {}
    set count 0
    foreach {group pattern} $groups { set sides($group) {} }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        incr count
        set found ""
        if {$level ne "smr_lane" && [regexp {^scan_(in|out)\[} $name] && [port_reaches_lane $bterm]} {
            lappend sides(lane_scan) [list $name [side $bterm]]
            continue
        }
        foreach {group pattern} $groups {
            if {[regexp $pattern $name]} { set found $group; break }
        }
        if {$found eq ""} { lappend wrong "$name (no face)"; continue }
        lappend sides($found) [list $name [side $bterm]]
    }
    foreach {group pattern} $groups {
        if {![llength $sides($group)]} { lappend wrong "no $group pins" }
    }

    # Each group on the edge that most of its pins take; at the top that
    # edge is fixed, and the lane's two faces must be opposite
    foreach {group pattern} $groups {
        set edges [lmap entry $sides($group) { lindex $entry 1 }]
        if {$level eq "smr_lane"} {
            set tally {}
            foreach edge $edges { dict incr tally $edge }
            set face($group) [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
        }
        foreach entry $sides($group) {
            lassign $entry name edge
            if {$edge ne $face($group)} { lappend wrong "$name ($edge)" }
        }
    }
    lassign [lmap {group pattern} $groups { set face($group) }] first second
    if {$level eq "smr_lane" && (![dict exists $opposite $first] || [dict get $opposite $first] ne $second)} {
        lappend wrong "faces $first and $second not opposite"
    }
    result [expr {![llength $wrong]}] pin_sides [llength $wrong] 0 \
        "([join [lmap {group pattern} $groups { format "%d %s pins %s" [llength $sides($group)] $group $face($group) }] {, }], of $count[list_of $wrong]"
}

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
check scan_chains 0 {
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
                # A lane's chain goes on from the lane's scan input of the
                # same index as the scan output it came out of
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
    if {![llength $lengths]} { lappend faults "no chain" }
    set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    result [expr {![llength $faults]}] scan_chains [llength $faults] 0 \
        "([llength $lengths] chains of $lengths flops, longest $longest[list_of $faults]"
}

if {$level eq "smr_top"} {

    # Keep-out: nothing placed in it, and no rows
    check keepout_cells 0 {
        set keepout [keepout]
        set inside {}
        foreach inst [$block getInsts] {
            if {[overlaps [box_of $inst] {*}$keepout]} { lappend inside [$inst getName] }
        }
        foreach row [$block getRows] {
            if {[overlaps [box_of $row] {*}$keepout]} { lappend inside [$row getName] }
        }
        result [expr {![llength $inside]}] keepout_cells [llength $inside] 0 \
            "(cells, blocks or rows in the $::env(KEEPOUT_SIZE) um keep-out[list_of $inside]"
    }

    # Keep-out: covered by a hard placement blockage and by routing
    # obstructions on met1 to met3, and no supply shape there
    check keepout_routing 0 {
        set keepout [keepout]
        set keepout_area [union_area [list $keepout]]
        set faults {}
        set boxes {}
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set box [clip [box_of $blockage] {*}$keepout]
            if {$box ne ""} { lappend boxes $box }
        }
        if {[union_area $boxes] < $keepout_area} { lappend faults "placement blockage short of the keep-out" }
        foreach layer {met1 met2 met3} {
            set boxes {}
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[[$box getTechLayer] getName] ne $layer} continue
                set box [clip [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$keepout]
                if {$box ne ""} { lappend boxes $box }
            }
            if {[union_area $boxes] < $keepout_area} { lappend faults "$layer obstruction short of the keep-out" }
        }
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 3} continue
                    if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {*}$keepout]} {
                        lappend faults "[$net getName] shape on [[$shape getTechLayer] getName]"
                    }
                }
            }
        }
        result [expr {![llength $faults]}] keepout_routing [llength $faults] 0 \
            "(gaps in the placement blockage and the met1 to met3 obstructions over the keep-out, and supply shapes on met1 to met3 in it[list_of $faults]"
    }

    # SRAMs unrotated, in any mirror
    check sram_orientation 0 {
        set faults {}
        if {[llength $srams] != 12} { lappend faults "[llength $srams] SRAMs" }
        foreach inst $srams {
            if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "[$inst getName] [$inst getOrient]" }
        }
        result [expr {![llength $faults]}] sram_orientation [llength $faults] 0 \
            "([llength $srams] SRAMs in [lsort -unique [lmap inst $srams { $inst getOrient }]][list_of $faults]"
    }

    # Lanes in one orientation, so that one abstract serves all four
    check lane_orientation 1 {
        if {[llength $lanes] != 4} { error "[llength $lanes] lanes" }
        set orients [lsort -unique [lmap inst $lanes { $inst getOrient }]]
        result [expr {[llength $orients] == 1}] lane_orientation [llength $orients] 1 "(lanes in $orients)"
    }

    # Channels: two lanes face each other where their extents overlap
    # across a gap that no other lane or SRAM enters
    check channels <=25um {
        if {[llength $lanes] != 4} { error "[llength $lanes] lanes" }
        set walls [lmap inst [concat $lanes $srams] { box_of $inst }]
        set gaps {}
        foreach first $lanes {
            foreach second $lanes {
                if {$first eq $second} continue
                lassign [box_of $first] lx0 ly0 ux0 uy0
                lassign [box_of $second] lx1 ly1 ux1 uy1
                if {[overlaps [list $lx0 $ly0 $ux0 $uy0] $lx1 $ly1 $ux1 $uy1]} {
                    error "[$first getName] overlaps [$second getName]"
                }
                # Second east of first, or north of it
                if {$lx1 >= $ux0 && min($uy0, $uy1) > max($ly0, $ly1)} {
                    set between [list $ux0 [expr {max($ly0, $ly1)}] $lx1 [expr {min($uy0, $uy1)}]]
                    set gap [expr {$lx1 - $ux0}]
                } elseif {$ly1 >= $uy0 && min($ux0, $ux1) > max($lx0, $lx1)} {
                    set between [list [expr {max($lx0, $lx1)}] $uy0 [expr {min($ux0, $ux1)}] $ly1]
                    set gap [expr {$ly1 - $uy0}]
                } else {
                    continue
                }
                set blocked 0
                foreach wall $walls {
                    if {[overlaps $wall {*}$between]} { set blocked 1 }
                }
                if {$blocked} continue
                lappend gaps [list [um $gap] [$first getName] [$second getName]]
            }
        }
        if {![llength $gaps]} { error "no two lanes face each other" }
        set widest [lindex [lsort -real -index 0 -decreasing $gaps] 0]
        result [expr {[lindex $widest 0] <= 25.0}] channels [format %.2fum [lindex $widest 0]] <=25um \
            "([llength $gaps] facing pairs, widest between [lindex $widest 1] and [lindex $widest 2]: [join [lmap gap $gaps { format %.2f [lindex $gap 0] }] { }] um)"
    }
}

puts "check_floorplan: $passed passed, $listed failed and listed in signoff/pending, $failed failed"
if {$failed} { exit 1 }
