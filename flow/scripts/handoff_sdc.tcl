# Hand-off constraints of one mode

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_sdc: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "handoff_sdc: $file is missing or empty"
        exit 1
    }
}

set design [setting HANDOFF_DESIGN]
set mode [setting HANDOFF_MODE]
set_thread_count [setting HANDOFF_THREADS]

# Read the slow and fast corners, as sign-off times them
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [setting HANDOFF_LIBS_[string toupper $corner]] {
        require_file $lib
        read_liberty -corner $corner $lib
    }
}
set database [setting HANDOFF_DB]
require_file $database
read_db $database
foreach corner {slow fast} {
    set spef [setting HANDOFF_SPEF_[string toupper $corner]]
    require_file $spef
    read_spef -corner $corner $spef
}
puts "handoff_sdc: $design $mode, parasitics of both corners read"

# Read the mode's constraints after the tree
# The port budgets then count from the registers' mean clock arrival, which
# the written file keeps as a reference pin.
set ::clock_tree_built 1
set sdc [setting HANDOFF_MODE_SDC]
require_file $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "handoff_sdc: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Write the constraints as applied to the routed netlist
set output [setting HANDOFF_OUT]
write_sdc -no_timestamp $output
require_file $output
puts "handoff_sdc: wrote $output"
