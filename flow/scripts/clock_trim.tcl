# Clock trim on the routes

# The tree is balanced on the placement's estimates, and its routes,
# extracted with the kit's slow rules, delay some branches more than
# others: on r68 the top's registers and SRAM clock pins lay 6.68 to 8.50 ns
# after the clock on the global routes against 6.34 to 6.56 ns on the
# estimates the tree was built on. Four kinds of clock pin are trimmed
# here, each by a clock cell ahead of it, or a chain of up to three:
#
# * each lane's clock pin, to the top's mean arrival less the lane's own
#   insertion delay;
# * the top's port registers that come more than 0.2 ns before the top's
#   mean, grouped by the net that clocks them, to that mean (port skew,
#   0.5 ns allowed at sign-off);
# * each port of a shadow or camera SRAM whose inputs miss setup while the
#   paths out of its read data have slack to spare: its clock pin is
#   delayed by half the difference of the two slacks, at most 1 ns, so that
#   both sides are left with the same slack. On r68 the address pins of
#   shadow banks 0 to 7 missed by up to 0.64 ns while their read data kept
#   0.49 to 2.56 ns;
# * the top's other registers whose inputs miss setup while the paths out
#   of them have slack to spare, by the same rule, grouped by the net that
#   clocks them. On r69 the broadcast copy's registers were clocked 1.1 ns
#   before the setup unit's registers that feed them (setup -0.552 ns at
#   sign-off), since the tree's routes spread the registers' clock over
#   1.36 ns; a trial of this rule on 40 registers of r69's routes took the
#   flat timing's total from -82.5 to -66.7 ns.
#
# The cells are placed beside a macro's clock pin, or at the centre of the
# port registers, so that the wire from the old tree keeps its length. A
# cell's size brings the mean arrival of its pins nearest the target while
# their slew stays within the tree's own aim (-max_sink_slew 0.2 ns at the
# slow corner, tools/tools.mk); on r68 the sizes were chosen by delay
# alone, and 74 register clock pins behind the small cells came to 390 ps
# of slew at the typical corner (150 ps allowed).
#
# clock_trim_insert puts the cells in and sizes them on the extracted
# routes, where the new nets have no wire yet; call it between eco_begin and
# eco_end (flow/scripts/eco_round.tcl). clock_trim_tune sizes every cell
# once more after those nets are routed and extracted (the first of a chain
# of cells, which sets the delay more than the slew), and the change is
# routed in another round: on r68 lanes 0 and 1 came out 0.25 ns late,
# since the first sizing saw no wire between the new cell and the pin.
source flow/scripts/clock_latency.tcl
source flow/scripts/beside_pin.tcl

set trim_aim 0.1
set trim_slew 0.2
set trim_shift_max 1.0
# Failing register ends looked at, worst first
set trim_skew_paths 1000
set trim_stages 3
set trim_cells {}
foreach size {1 2 4 8 16} { lappend trim_cells sky130_fd_sc_hd__clkbuf_$size }
foreach delay {15 18 25 50} {
    foreach size {1 2} { lappend trim_cells sky130_fd_sc_hd__clkdlybuf4s${delay}_$size }
}
set ::clock_trims {}

# Mean arrival and largest slew of clock pins
proc mean_latency {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { rise_latency [get_pins $pin] }]] / [llength $pins]}
}
proc max_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]
}

# Size a trim cell: the size that brings the pins' mean arrival nearest the
# target with their slew within the aim; if no size keeps the slew, the one
# with the least slew
proc trim_size {buffer pins target} {
    set best ""
    set best_gap ""
    set least ""
    set least_slew ""
    foreach cell $::trim_cells {
        replace_cell [get_cells $buffer] $cell
        set gap [expr {abs($target - [mean_latency $pins])}]
        set slew [max_slew $pins]
        if {$slew <= $::trim_slew && ($best eq "" || $gap < $best_gap)} {
            set best $cell
            set best_gap $gap
        }
        if {$least eq "" || $slew < $least_slew} {
            set least $cell
            set least_slew $slew
        }
    }
    if {$best eq ""} { set best $least }
    replace_cell [get_cells $buffer] $best
    return $best
}

# Put trim cells ahead of the pins at a location in microns, size them,
# and keep them for clock_trim_tune. Where one cell within the slew aim
# falls short of the target, another goes ahead of it, up to
# trim_stages; the slew at the pins is set by the last cell.
proc trim_pins {pins target name location} {
    set before [mean_latency $pins]
    set loads $pins
    set cells {}
    for {set stage 0} {$stage < $::trim_stages} {incr stage} {
        set inst [insert_buffer -buffer_cell [lindex $::trim_cells 0] -load_pins $loads \
            -load_pins_on_diff_nets -buffer_name ${name}_$stage -net_name ${name}_$stage -location $location]
        if {[catch {get_full_name $inst} buffer]} { set buffer [$inst getName] }
        lappend cells [trim_size $buffer $pins $target]
        set loads [list $buffer/A]
        if {$target - [mean_latency $pins] < $::trim_aim / 2} break
    }
    lappend ::clock_trims [list $buffer $pins $target]
    puts [format "clock_trim: %d pins from %.3f to %.3f ns (target %.3f ns), slew %.3f ns, behind %s" \
        [llength $pins] $before [mean_latency $pins] $target [max_slew $pins] [join $cells {, }]]
}

# Location in microns beside a macro's pin, outside the halo
proc trim_beside {pin halo_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [$block findInst [get_full_name [get_property [get_pins $pin] instance]]]
    set iterm [$inst findITerm [get_property [get_pins $pin] lib_pin_name]]
    set width [[[ord::get_db] findMaster [lindex $::trim_cells end]] getWidth]
    lassign [beside_pin $::trim_rows [$inst getBBox] [$iterm getBBox] [expr {round($halo_um * $dbu)}] $width] x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Centre of the cells of some pins, in microns
proc trim_centre {pins} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[$block findInst [get_full_name [get_property [get_pins $pin] instance]]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
}

# Worst setup slack of the paths to or from pins
proc trim_slack {direction pins} {
    set paths [find_timing_paths -$direction $pins -path_delay max]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

proc clock_trim_insert {} {
    set ::trim_rows [beside_pin_rows]
    lassign [top_mean_latency] registers top_mean
    set insertion [lane_insertion]
    puts [format "clock_trim: %d registers of the top at %.3f ns, lane insertion delay %.3f ns" $registers $top_mean $insertion]

    # Lane pins
    foreach lane [get_cells -filter "ref_name == smr_lane" *] {
        set name [get_full_name $lane]
        set target [expr {$top_mean - $insertion}]
        if {$target - [rise_latency [get_pins $name/clk]] < $::trim_aim} continue
        trim_pins [list $name/clk] $target ${name}_clock_trim [trim_beside $name/clk 5.44]
    }

    # Port registers: the top's registers that a signal port reaches, or
    # that reach one
    set quiet_ports {clk rst_n axi_rst_n scan_en scan_mode}
    set port_registers {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $quiet_ports || [string match scan_* [get_full_name $port]]} continue
        foreach pin [get_fanout -from $port -endpoints_only] { lappend port_registers [trim_register $pin] }
    }
    foreach port [all_outputs] {
        if {[string match scan_* [get_full_name $port]]} continue
        foreach pin [get_fanin -to $port -startpoints_only] { lappend port_registers [trim_register $pin] }
    }
    set port_registers [lsort -unique [lsearch -all -inline -not $port_registers ""]]

    # Early port registers, by the net that clocks them
    set early [dict create]
    foreach name $port_registers {
        if {[rise_latency [get_pins $name]] >= $top_mean - 2 * $::trim_aim} continue
        dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
    }
    puts [format "clock_trim: %d port registers, %d of them more than %.2f ns early, on %d clock nets" \
        [llength $port_registers] [llength [concat {*}[dict values $early]]] [expr {2 * $::trim_aim}] [dict size $early]]
    set group 0
    dict for {net pins} $early {
        trim_pins $pins $top_mean port_clock_trim_$group [trim_centre $pins]
        incr group
    }

    # SRAM ports whose inputs miss setup and whose read data has slack
    foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
        set name [get_full_name $sram]
        foreach port {0 1} {
            set clock $name/clk$port
            set inputs [get_pins [list $name/addr$port\[*\] $name/csb$port]]
            if {$port == 0} { set inputs [concat $inputs [get_pins [list $name/din0\[*\] $name/web0 $name/wmask0\[*\]]]] }
            set in_slack [trim_slack to $inputs]
            set out_slack [trim_slack from [get_pins $clock]]
            if {$in_slack eq "" || $out_slack eq "" || $in_slack >= 0 || $out_slack - $in_slack < 2 * $::trim_aim} continue
            set shift [expr {min(($out_slack - $in_slack) / 2.0, $::trim_shift_max)}]
            puts [format "clock_trim: %s inputs %.3f ns, read data %.3f ns, clock to be %.3f ns later" $clock $in_slack $out_slack $shift]
            trim_pins [list $clock] [expr {[rise_latency [get_pins $clock]] + $shift}] \
                [string map {. _} $name]_clk${port}_trim [trim_beside $clock $::env(MACRO_HALO)]
        }
    }

    # Other registers whose inputs miss setup and whose outputs have slack,
    # by the net that clocks them
    set failing [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count $::trim_skew_paths -endpoint_path_count 1 -slack_max 0] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port] || [get_property $end lib_pin_name] eq "RESET_B"} continue
        set clock [trim_register $end]
        if {$clock eq "" || $clock in $port_registers} continue
        set net [get_full_name [get_nets -of_objects [get_pins $clock]]]
        if {![dict exists $failing $net] || $clock ni [dict get $failing $net]} { dict lappend failing $net $clock }
    }
    set group 0
    set trimmed 0
    dict for {net pins} $failing {
        set cells [lsort -unique [lmap pin $pins { get_full_name [get_property [get_pins $pin] instance] }]]
        set inputs {}
        foreach cell $cells {
            foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ni {CLK RESET_B SET_B}} { lappend inputs $pin }
            }
        }
        set in_slack [trim_slack to $inputs]
        set out_slack [trim_slack from [get_pins $pins]]
        if {$in_slack eq "" || $out_slack eq "" || $in_slack >= 0 || $out_slack - $in_slack < 2 * $::trim_aim} continue
        set shift [expr {min(($out_slack - $in_slack) / 2.0, $::trim_shift_max)}]
        puts [format "clock_trim: %d registers on %s, inputs %.3f ns, outputs %.3f ns, clock to be %.3f ns later" \
            [llength $pins] $net $in_slack $out_slack $shift]
        trim_pins $pins [expr {[mean_latency $pins] + $shift}] skew_clock_trim_$group [trim_centre $pins]
        incr group
        incr trimmed [llength $pins]
    }
    puts "clock_trim: $trimmed registers of [dict size $failing] clock nets with failing inputs trimmed in $group groups"
}

# The clock pin of a register of the top that a port path reaches
proc trim_register {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_property $pin instance]
    if {![string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} { return "" }
    get_full_name [get_pins [get_full_name $cell]/CLK]
}

# Size every trim cell again on routes that now hold their nets
proc clock_trim_tune {} {
    foreach trim $::clock_trims {
        lassign $trim buffer pins target
        set before [mean_latency $pins]
        set cell [trim_size $buffer $pins $target]
        puts [format "clock_trim: tuned %d pins from %.3f to %.3f ns (target %.3f ns), slew %.3f ns, behind %s" \
            [llength $pins] $before [mean_latency $pins] $target [max_slew $pins] $cell]
    }
}
