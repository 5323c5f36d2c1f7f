# Routed parasitics of each timing corner from that corner's own rules

# Sign-off and the project's flat timing extract the slow corner with the
# kit's max rules, the fast corner with its min rules and the typical with
# its nom rules, one extraction each, with the nominal cut resistances of
# the kit's technology LEF. A step that times routes at several corners in
# one session does the same here, and reads each corner's SPEF into that
# corner only: one SPEF read into every corner times hold at the fast
# corner on the slow corner's wires.

# Cut resistances of a technology LEF, layer name to ohms
proc cut_resistances {lef} {
    set channel [open $lef]
    set layer ""
    set cuts {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
        if {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set cuts $layer $ohms }
    }
    close $channel
    return $cuts
}

# Give the database's cut layers the resistances of a technology LEF. The
# platform's technology LEF has none, and sign-off extracts every corner
# with the nominal values. Returns "layer ohms" for each layer set, and
# fails where none matches.
proc apply_cut_resistances {lef} {
    set tech [ord::get_db_tech]
    set applied {}
    dict for {name ohms} [cut_resistances $lef] {
        set cut [$tech findLayer $name]
        if {$cut eq "NULL" || [$cut getType] ne "CUT"} continue
        $cut setResistance $ohms
        lappend applied "$name $ohms"
    }
    if {![llength $applied]} { error "no cut resistance of $lef matches a layer of the database" }
    return $applied
}

# Scenes that time a corner: the corner's own, and that of each other
# mode (shift_<corner>, flow/scripts/timing_modes.tcl)
proc corner_scenes {corner} {
    set scenes {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {$name eq $corner || [string match *_$corner $name]} { lappend scenes $name }
    }
    return $scenes
}

# Extract each corner of CORNERS with its rules (RCX_RULES_<corner>), write
# RESULTS_DIR/<stem>_<corner>.spef and read it into that corner's scenes
proc corner_parasitics {stem} {
    foreach corner $::env(CORNERS) {
        set rules $::env(RCX_RULES_$corner)
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
        write_spef $spef
        foreach scene [corner_scenes $corner] { read_spef -corner $scene $spef }
        puts "corner_parasitics: $corner from [file tail $rules] into $spef"
    }
}
