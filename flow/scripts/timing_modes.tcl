# Functional and shift modes in one session

# Sign-off times setup and hold in every mode. In the top's shift mode the
# reset pins bypass their synchronizers, and the functional mode has no such
# path, so a repair that timed the functional mode alone left removal from
# rst_n and axi_rst_n 0.436 ns short (r66). Each repair that mends hold
# therefore times both modes, each at every corner of the flow, and only a
# change that keeps every scene's setup and hold is made.

# Read the functional constraints, and, where the level has shift
# constraints (SHIFT_SDC), put them into mode func and add mode shift with
# a scene for each corner. A mode's first name replaces the session's
# default mode and drops its constraints, so the functional file is read
# again after it.
proc timing_modes {func_sdc} {
    set ::clock_tree_built 1
    set shift [expr {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""}]
    if {$shift} { set_mode func }
    source $func_sdc
    set_propagated_clock [all_clocks]
    if {!$shift} return
    set_mode shift
    foreach corner $::env(CORNERS) {
        set libraries $::env([string toupper $corner]_LIB_FILES)
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    source $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_mode func
    puts "timing_modes: modes func and shift, scenes [join [lmap scene [sta::scenes] { $scene name }] {, }]"
}

# Worst hold slack of each shift scene
proc report_shift_hold {} {
    if {[lsearch -glob [lmap scene [sta::scenes] { $scene name }] shift_*] < 0} return
    set_mode shift
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {![string match shift_* $name]} continue
        report_checks -path_delay min -scenes $name -format end -group_path_count 1
    }
    set_mode func
}
