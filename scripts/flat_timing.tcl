# Flat timing across both levels

# Report and stop
proc say {text} {
    puts "$::flat_name: $text"
    lappend ::flat_lines $text
}

proc fail {text} {
    say "FAIL $text"
    if {[info exists ::flat_output]} { write_lines $::flat_output $::flat_lines }
    exit 1
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}

proc setting {name} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    return $::env($name)
}

proc require_file {file what} {
    if {![file isfile $file] || [file size $file] == 0} { fail "$what $file is missing or empty" }
}

proc ns {value} { format %.3f $value }

# Read the libraries and both netlists, once a session
proc load_design {} {
    foreach file [concat $::flat_cell_lib $::flat_sram_lib $::flat_top_netlist $::flat_lane_netlist] {
        require_file $file input
    }
    if {$::flat_parasitics ne "none"} {
        require_file $::flat_top_spef "top SPEF"
        require_file $::flat_lane_spef "lane SPEF"
        foreach {file design} [list $::flat_top_spef smr_top $::flat_lane_spef smr_lane] {
            check_spef $file $design
        }
    }

    foreach file [concat $::flat_cell_lib $::flat_sram_lib] { read_liberty $file }
    read_verilog $::flat_top_netlist
    read_verilog $::flat_lane_netlist
}

# Check the head of a SPEF
# The extraction writes the design, the corner and the rules into comment
# lines above the SPEF header. A routed SPEF without them, or of another
# corner, is refused. Placement estimates carry no corner.
proc check_spef {file design} {
    set channel [open $file]
    set head [read $channel 4096]
    close $channel
    if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
        fail "$file is no SPEF of $design"
    }
    if {$::flat_parasitics ne "spef"} {
        lappend ::flat_checks "spef $design: $file, placement estimates without a corner"
        return
    }
    foreach key {design corner rules database} {
        if {![regexp -line "^// $key (.*)\$" $head -> value]} {
            fail "$file has no '// $key' line, so its corner is unknown; make it with flow/scripts/extract_corner.tcl"
        }
        set marks($key) [string trim $value]
    }
    if {$marks(design) ne $design} { fail "$file was extracted from $marks(design), not $design" }
    if {$marks(corner) ne $::flat_corner} {
        fail "$file was extracted for the $marks(corner) corner ($marks(rules)), not for $::flat_corner"
    }
    lappend ::flat_checks "spef $design: $file, corner $marks(corner), rules $marks(rules), from $marks(database)"
}

# Link, annotate and constrain one mode, and check that nothing is left
# out. Linking again deletes the constraints and the parasitics, so every
# mode starts from a clean design.
proc link_mode {mode sdc} {
    say "mode $mode: linking smr_top"
    with_output_to_variable messages { link_design smr_top }
    puts -nonewline $messages

    # Check the lanes and every leaf cell
    set ::flat_lanes [get_cells -quiet -filter "ref_name == smr_lane" *]
    if {![llength $::flat_lanes]} { fail "no instance of smr_lane in the top netlist" }
    foreach lane $::flat_lanes {
        set name [get_full_name $lane]
        if {![get_property $lane is_hierarchical] || ![llength [get_cells -quiet $name/*]]} {
            fail "$name is not linked to the lane netlist"
        }
    }
    set physical 0
    set unlinked {}
    foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
        if {[get_property $cell liberty_cell] ne "NULL"} continue
        set master [get_property $cell ref_name]
        set fill 0
        foreach pattern $::flat_physical_cells { if {[string match $pattern $master]} { set fill 1 } }
        if {$fill} {
            incr physical
        } else {
            lappend unlinked "[get_full_name $cell] ($master)"
        }
    }
    if {[llength $unlinked]} {
        fail "[llength $unlinked] instances are not linked, for example [lrange $unlinked 0 4]"
    }

    # Check the connections
    # A lane netlist whose ports differ from the top's instances still
    # links, with warnings on the widths and on the nets left undriven.
    set widths [regexp -all -inline -line {^\[WARNING STA-0200\] .*$} $messages]
    if {[llength $widths]} { fail "the lane netlist's ports do not match the top's instances: [lindex $widths 0]" }
    set undriven [regexp -all -inline -line {^\[WARNING STA-9702\] .*$} $messages]
    if {[llength $undriven]} { fail "nets without a driver: [lindex $undriven 0]" }
    lappend ::flat_checks "link $mode: [llength $::flat_lanes] lanes ([join [lmap lane $::flat_lanes {get_full_name $lane}]]), $physical physical-only cells without timing, 0 unlinked"

    # Read parasitics of the top and of each lane instance
    if {$::flat_parasitics ne "none"} {
        read_spef $::flat_top_spef
        foreach lane $::flat_lanes { read_spef -path [get_full_name $lane] $::flat_lane_spef }
        check_annotation $mode
    } else {
        lappend ::flat_checks "parasitics $mode: none read, so wire delays are not counted"
    }

    # Read the mode's constraints
    # The flow sets FLOW_SHIFT_PATHS to free scan_en for repair. Sign-off
    # holds scan_en by case analysis, and so does this run.
    unset -nocomplain ::env(FLOW_SHIFT_PATHS)
    if {$::flat_clocks eq "propagated"} { set ::clock_tree_built 1 }
    read_sdc $sdc
    if {$::flat_clocks eq "propagated"} { set_propagated_clock [all_clocks] }
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    apply_uncertainty $mode

    check_constraints $mode
    if {$::flat_parasitics ne "none" && $::flat_clocks eq "propagated"} { check_clock_annotation $mode }
}

# Parasitics: drivers with loads but without parasitics. Tie cells and
# other constant drivers are left out, since no delay is timed from them.
proc check_annotation {mode} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $report \n] {
        if {[regexp {^Found} $line]} continue
        set name [string trim $line]
        if {$name eq ""} continue
        set object [get_pins -quiet $name]
        if {[llength $object] && [sta::pin_sim_logic_value $object] in {0 1}} continue
        if {![llength $object]} { set object [get_ports -quiet $name] }
        if {[llength $object]} {
            set net [get_nets -quiet -of_objects $object]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {![llength $loads] && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} continue
        }
        lappend missing $name
    }
    set drivers [expr {[llength [get_pins -hierarchical -filter "is_hierarchical == false && direction == output" *]] + [llength [all_inputs]]}]
    set share [expr {100.0 * [llength $missing] / $drivers}]
    set text [format "%d of %d drivers with loads, constants aside, lack parasitics in whole or in part (%.3f%%, at most %.2f%% allowed)" \
        [llength $missing] $drivers $share $::flat_unannotated_pct]
    set ::flat_unannotated $missing
    if {$share > $::flat_unannotated_pct} { fail "parasitics $mode: $text, for example [lrange $missing 0 4]" }
    lappend ::flat_checks "parasitics $mode: $text"
    if {[llength $missing]} { lappend ::flat_checks "  for example [lrange $missing 0 3]" }
}

# Clock nets: no driver on a clock network may lack parasitics, however few.
# A name that is neither pin nor port cannot be placed, so it counts.
proc check_clock_annotation {mode} {
    set missing {}
    foreach name $::flat_unannotated {
        set object [get_pins -quiet $name]
        if {![llength $object]} { set object [get_ports -quiet $name] }
        if {[llength $object] && ![llength [get_property $object clocks]]} continue
        lappend missing $name
    }
    if {[llength $missing]} {
        fail "parasitics $mode: [llength $missing] drivers on a clock network lack parasitics, for example [lrange $missing 0 4]"
    }
    lappend ::flat_checks "parasitics $mode: every driver on a clock network annotated"
}

# Uncertainty from the sign-off limits: the first entry that names the
# clock and the mode binds
proc apply_uncertainty {mode} {
    set channel [open $::flat_limits]
    set text [read $channel]
    close $channel
    set entries {}
    foreach block [lrange [split [string map {"\[\[timing.clock\]\]" \x01} $text] \x01] 1 end] {
        set block [lindex [split [string map {"\n\[" \x02} $block] \x02] 0]
        set names {}
        set modes {}
        regexp {\nname\s*=\s*\[([^\]]*)\]} $block -> names
        regexp {\nmodes\s*=\s*\[([^\]]*)\]} $block -> modes
        if {![regexp {\nuncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $block -> hold setup]} continue
        lappend entries [lmap name [split $names ,] { string trim $name " \"" }] \
            [lmap name [split $modes ,] { string trim $name " \"" }] $hold $setup
    }
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set found 0
        foreach {names modes hold setup} $entries {
            if {[llength $modes] && $mode ni $modes} continue
            if {![llength [lmap pattern $names { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
            set_clock_uncertainty -setup $setup $clock
            set_clock_uncertainty -hold $hold $clock
            lappend ::flat_checks "uncertainty $mode: $name setup $setup ns, hold $hold ns"
            set found 1
            break
        }
        if {!$found} { fail "$::flat_limits gives no uncertainty for $name in mode $mode" }
    }
}

# Constraints: every endpoint timed, every register clocked. An endpoint
# that only a set_max_delay times (the first stage of a reset synchronizer)
# counts as constrained. With a reference pin on the input delays the timer
# also lists input ports that drive nothing, and these are counted apart.
proc check_constraints {mode} {
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks }
    set heading ""
    set unconstrained {}
    set delay_only 0
    set unused 0
    set problems {}
    foreach line [split $report \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} {
            if {![string match "*unconstrained endpoint*" $heading]} { lappend problems $heading }
            continue
        }
        set name [string trim $line]
        if {$name eq "" || ![string match "*unconstrained endpoint*" $heading]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
            if {[llength $pin] && [get_property $pin direction] eq "input"} {
                incr unused
                continue
            }
        }
        if {[llength $pin] && ([get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF")} {
            incr delay_only
        } else {
            lappend unconstrained $name
        }
    }
    if {[llength $problems]} { fail "constraints $mode: [join $problems {; }]" }
    if {[llength $unconstrained]} {
        fail "constraints $mode: [llength $unconstrained] unconstrained endpoints, for example [lrange $unconstrained 0 4]"
    }
    lappend ::flat_checks "constraints $mode: 0 unconstrained endpoints, $delay_only timed by a path delay alone, $unused unused input ports"
}

# Time of the worst path, with its ends
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set worst ""
    foreach end $ends {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    return $worst
}

# Paths that start or end at an SRAM rest on its typical view
proc at_sram {end} {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[get_property $pin is_port]} continue
        if {[string match $::flat_sram_cells [get_property [get_property $pin instance] ref_name]]} { return 1 }
    }
    return 0
}

proc describe {end} {
    if {$end eq ""} { return "no path" }
    set text [format "%8s  %s -> %s" [ns [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {[at_sram $end]} { append text " (estimate)" }
    return $text
}

# Inputs and checks at the head of a result
proc input_lines {title} {
    set lanes [join [lmap lane $::flat_lanes { get_full_name $lane }] {, }]
    set libraries [join [lmap file [concat $::flat_cell_lib $::flat_sram_lib] { file tail $file }] {, }]
    if {$::flat_parasitics eq "spef"} {
        set parasitics "$::flat_top_spef, and $::flat_lane_spef in each lane instance, both extracted for this corner"
    } elseif {$::flat_parasitics eq "estimate"} {
        set parasitics "placement estimates, $::flat_top_spef, and $::flat_lane_spef in each lane instance"
    } else {
        set parasitics "none, so wire delays are not counted"
    }
    set clocks $::flat_clocks
    if {$clocks eq "ideal"} { append clocks ", so no insertion delay or skew is counted" }
    set lines [list "$title of smr_top with smr_lane linked into $lanes" \
        "Corner $::flat_corner: $libraries" \
        "Netlists: $::flat_top_netlist, $::flat_lane_netlist" \
        "Parasitics: $parasitics" \
        "Clocks: $clocks" \
        "Derates: 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on SRAM arcs from the SDC" \
        "" "Checks"]
    concat $lines [lmap check $::flat_checks { string cat "  " $check }]
}

# Settings from the environment, shared with the clock skew script
proc read_settings {name suffix} {
    set ::flat_name $name
    set ::flat_lines {}
    set ::flat_checks {}
    set ::flat_stem [setting FLAT_RESULT]
    set ::flat_output $::flat_stem.$suffix
    file mkdir [file dirname $::flat_stem]
    foreach {variable key} {
        corner CORNER cell_lib CELL_LIB sram_lib SRAM_LIB top_netlist TOP_NETLIST lane_netlist LANE_NETLIST
        parasitics PARASITICS clocks CLOCKS sdc SDC limits LIMITS unannotated_pct UNANNOTATED_PCT threads THREADS
    } {
        set ::flat_$variable [setting FLAT_$key]
    }
    if {$::flat_parasitics ni {spef estimate none}} { fail "FLAT_PARASITICS is spef, estimate or none, not $::flat_parasitics" }
    if {$::flat_clocks ni {propagated ideal}} { fail "FLAT_CLOCKS is propagated or ideal, not $::flat_clocks" }
    if {$::flat_parasitics ne "none"} {
        set ::flat_top_spef [setting FLAT_TOP_SPEF]
        set ::flat_lane_spef [setting FLAT_LANE_SPEF]
    }
    require_file $::flat_limits limits
    foreach file $::flat_sdc { require_file $file constraints }

    # Cells without timing that a netlist may hold, and the SRAM
    set ::flat_physical_cells {sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_*}
    set ::flat_sram_cells sky130_sram_*
}

if {[info exists ::flat_procs_only]} return

# Settings
read_settings flat_timing txt
file delete $flat_stem.rows $flat_stem.lanes
set_thread_count $flat_threads
set started [clock milliseconds]

# Load the corner
say "corner $flat_corner: reading [llength [concat $flat_cell_lib $flat_sram_lib]] libraries and both netlists"
load_design

# Time each mode
set rows {}
set lane_rows {}
set paths_file $flat_stem.paths.txt
write_lines $paths_file [list "Worst lane crossings, corner $flat_corner"]
set results {}
foreach sdc $flat_sdc {
    set mode [lindex [split [file tail $sdc] .] end-1]
    link_mode $mode $sdc
    say "mode $mode: timing"

    # Collect setup and hold
    lappend results "" "Mode $mode" "  check  worst (ns)    TNS (ns)  failing  worst path"
    set figures {}
    foreach {check side} {setup max hold min} {
        with_output_to_variable text { report_worst_slack -$side -digits 3 }
        regexp {(-?[0-9.]+|INF)\s*$} [string trim $text] -> worst
        with_output_to_variable text { report_tns -$side -digits 3 }
        regexp {(-?[0-9.]+)\s*$} [string trim $text] -> total
        set failing [sta::endpoint_violation_count $side]
        set end [worst_path $side]
        set mark [expr {$end ne "" && [at_sram $end] ? " (estimate)" : ""}]
        dict set figures $check [list $worst$mark $total $failing]
        lappend results [format "  %-6s %9s %11s %8d  %s" $check $worst $total $failing [describe $end]]
    }

    # Find the worst paths across each lane boundary
    set crossing {}
    lappend results "  lane crossings, worst slack (ns)"
    foreach lane $flat_lanes {
        set name [get_full_name $lane]
        foreach {direction filter} {into input "out of" output} {
            set pins [get_pins -quiet -filter "direction == $filter" $name/*]
            foreach {check side} {setup max hold min} {
                set end [worst_path $side -through $pins]
                set slack [expr {$end eq "" ? "" : [get_property $end slack]}]
                dict lappend crossing "$check $filter" $slack
                set lane_slack($check,$filter) none
                if {$slack ne ""} { set lane_slack($check,$filter) [ns $slack] }
                lappend results [format "  %-5s %-6s %-8s %s" $check $direction $name [describe $end]]
                if {$end ne ""} {
                    set channel [open $paths_file a]
                    puts $channel "\nMode $mode, $check $direction $name"
                    close $channel
                    report_checks -from [get_property $end startpoint] -through $pins -to [get_property $end endpoint] \
                        -path_delay $side -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $paths_file
                }
            }
        }

        # Quote each lane's crossings on one line
        say [format "%s %s %s crossings: setup into %s, out of %s; hold into %s, out of %s (ns)" \
            $flat_corner $mode $name $lane_slack(setup,input) $lane_slack(setup,output) \
            $lane_slack(hold,input) $lane_slack(hold,output)]
        lappend lane_rows [list $mode $flat_corner $name $lane_slack(setup,input) $lane_slack(setup,output) \
            $lane_slack(hold,input) $lane_slack(hold,output)]
    }

    # Paths at the SRAMs
    set srams [get_cells -quiet -filter "ref_name =~ $flat_sram_cells" *]
    if {[llength $srams]} {
        lappend results "  SRAM paths, typical view only, so estimates (ns)"
        foreach {check side} {setup max hold min} {
            lappend results [format "  %-5s from SRAMs %s" $check [describe [worst_path $side -from $srams]]]
            lappend results [format "  %-5s to SRAMs   %s" $check [describe [worst_path $side -to $srams]]]
        }
    }

    # Summary row
    set row [list $mode $flat_corner]
    foreach check {setup hold} {
        lassign [dict get $figures $check] worst total failing
        lappend row $worst $total $failing
        foreach filter {input output} {
            set slacks [lmap slack [dict get $crossing "$check $filter"] { if {$slack eq ""} continue; set slack }]
            if {[llength $slacks]} { lappend row [ns [tcl::mathfunc::min {*}$slacks]] } else { lappend row none }
        }
    }
    lappend rows $row
    say "mode $mode: worst setup [lindex $row 2] with [lindex $row 4] failing, worst hold [lindex $row 7] with [lindex $row 9] failing, in ns"
}

# Write the result
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set flat_lines [concat [input_lines "Flat timing"] $results \
    [list "" "Paths marked (estimate) start or end at an SRAM, whose view is typical only." \
        [format "Run time %.1f s" $seconds]]]
write_lines $flat_output $flat_lines
write_lines $flat_stem.rows [lmap row $rows {
    string cat "   * - " [join $row "\n     - "]
}]
write_lines $flat_stem.lanes [lmap row $lane_rows {
    string cat "   * - " [join $row "\n     - "]
}]
say "corner $flat_corner: done in [format %.1f $seconds] s, result in $flat_output"
