# Clock trim on the routes

# The lane pins' delay cells are chosen on the placement's estimates after
# the tree, where the port registers also stand within 0.2 ns of the top's
# mean. The routes, extracted with the kit's slow rules, delay some branches
# of the top's tree more than others: on r66 the lanes' registers came 0.11
# to 0.27 ns before the top's mean at the slow corner (flat timing, 0.15 ns
# allowed), and 86 port registers up to 1.09 ns before it (0.5 ns allowed),
# where the paths from tile_ready into the read-out's credit lost that time.
# Here each lane pin, and the early port registers on each clock net, get
# one delay cell, of the size that brings their mean arrival nearest the
# top's. Late ones are left. Call it on extracted routes, between eco_begin
# and eco_end (flow/scripts/eco_round.tcl).
source flow/scripts/clock_latency.tcl
set trim_aim 0.1
set trim_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}

lassign [top_mean_latency] registers top_mean
set insertion [lane_insertion]
puts [format "clock_trim: %d registers of the top at %.3f ns, lane insertion delay %.3f ns" $registers $top_mean $insertion]

# Mean arrival of clock pins
proc mean_latency {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { rise_latency [get_pins $pin] }]] / [llength $pins]}
}

# Put one delay cell ahead of the pins and keep the size that brings their
# mean arrival nearest the target
proc trim_pins {pins target name} {
    set before [mean_latency $pins]
    set buffer [insert_buffer -buffer_cell [lindex $::trim_cells 0] -load_pins $pins \
        -load_pins_on_diff_nets -buffer_name $name -net_name $name]
    set best [lindex $::trim_cells 0]
    set best_gap [expr {abs($target - $before)}]
    foreach cell $::trim_cells {
        replace_cell $buffer $cell
        set gap [expr {abs($target - [mean_latency $pins])}]
        if {$gap < $best_gap} {
            set best $cell
            set best_gap $gap
        }
    }
    replace_cell $buffer $best
    puts [format "clock_trim: %d pins from %.3f to %.3f ns (target %.3f ns) behind %s" \
        [llength $pins] $before [mean_latency $pins] $target $best]
}

# Lane pins
foreach lane [get_cells -filter "ref_name == smr_lane" *] {
    set name [get_full_name $lane]
    set target [expr {$top_mean - $insertion}]
    if {$target - [rise_latency [get_pins $name/clk]] < $trim_aim} continue
    trim_pins [list $name/clk] $target ${name}_clock_trim
}

# Port registers: the top's registers that a signal port reaches, or that
# reach one
proc top_register {pin} {
    if {[get_property $pin is_port]} { return "" }
    set cell [get_property $pin instance]
    if {![string match sky130_fd_sc_hd__*df* [get_property $cell ref_name]]} { return "" }
    get_full_name [get_pins [get_full_name $cell]/CLK]
}
set quiet_ports {clk rst_n axi_rst_n scan_en scan_mode}
set port_registers {}
foreach port [all_inputs] {
    if {[get_full_name $port] in $quiet_ports || [string match scan_* [get_full_name $port]]} continue
    foreach pin [get_fanout -from $port -endpoints_only] { lappend port_registers [top_register $pin] }
}
foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} continue
    foreach pin [get_fanin -to $port -startpoints_only] { lappend port_registers [top_register $pin] }
}
set port_registers [lsort -unique [lsearch -all -inline -not $port_registers ""]]

# Early port registers, by the net that clocks them
set early [dict create]
foreach name $port_registers {
    if {[rise_latency [get_pins $name]] >= $top_mean - 2 * $trim_aim} continue
    dict lappend early [get_full_name [get_nets -of_objects [get_pins $name]]] $name
}
puts [format "clock_trim: %d port registers, %d of them more than %.2f ns early, on %d clock nets" \
    [llength $port_registers] [llength [concat {*}[dict values $early]]] [expr {2 * $trim_aim}] [dict size $early]]
set group 0
dict for {net pins} $early {
    trim_pins $pins $top_mean port_clock_trim_$group
    incr group
}
