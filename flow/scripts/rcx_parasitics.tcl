# Routed parasitics of each corner as sign-off extracts them
#
# rcx_parasitics writes the routed layout as DEF, extracts every corner of
# CORNERS from it in OpenROAD (flow/scripts/rcx_extract.tcl, one process a
# corner, side by side) with the corner's rules (RCX_RULES_<corner>) and
# the nominal cut resistances (RCX_CUT_LEF), and reads each SPEF into that
# corner's scenes. The top's post-route repair takes it before each hold
# round and before its last slew round (tools/routed_repair.tcl). RCX_CMD
# names the OpenROAD command (tools/tools.mk).

source flow/scripts/corner_parasitics.tcl

proc rcx_parasitics {stem} {
    set def $::env(RESULTS_DIR)/${stem}.def
    write_def $def
    set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]
    set jobs {}
    foreach corner $::env(CORNERS) {
        set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
        set log $::env(LOG_DIR)/${stem}_$corner.log
        file delete -force $spef
        lappend jobs "RCX_LEFS='$lefs' RCX_DEF='$def' RCX_RULES='$::env(RCX_RULES_$corner)' RCX_CUT_LEF='$::env(RCX_CUT_LEF)' RCX_SPEF='$spef' $::env(RCX_CMD) -no_splash -no_init -threads 1 -exit flow/scripts/rcx_extract.tcl > '$log' 2>&1 &"
    }
    set started [clock seconds]
    exec sh -c "[join $jobs { }] wait"
    foreach corner $::env(CORNERS) {
        set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
        set log $::env(LOG_DIR)/${stem}_$corner.log
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {![string match "*rcx_extract: wrote*" $text] || ![file size $spef]} {
            error "rcx_parasitics: the extraction of $corner failed, see $log"
        }
        foreach scene [corner_scenes $corner] { read_spef -corner $scene $spef }
        puts "rcx_parasitics: $corner from [file tail $::env(RCX_RULES_$corner)] into $spef"
    }
    file delete $def
    puts "rcx_parasitics: $stem extracted in [expr {[clock seconds] - $started}] s"
}
