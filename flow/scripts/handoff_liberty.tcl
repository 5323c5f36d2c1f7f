# Hand-off timing view of one corner

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_liberty: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "handoff_liberty: $file is missing or empty"
        exit 1
    }
}

set design [setting HANDOFF_DESIGN]
set corner [setting HANDOFF_CORNER]
set_thread_count [setting HANDOFF_THREADS]

# Read this corner's libraries only
foreach lib [setting HANDOFF_LIBS] {
    require_file $lib
    read_liberty $lib
}
set database [setting HANDOFF_DB]
require_file $database
read_db $database
puts "handoff_liberty: $design $corner, [llength [get_cells *]] instances"

# Read this corner's parasitics
set spef [setting HANDOFF_SPEF]
require_file $spef
read_spef $spef
puts "handoff_liberty: parasitics from $spef"

# Read the constraints after the tree
# The file has no set_driving_cell lines: a driving cell would be counted
# into every arc, and it names the slow library at every corner.
set ::clock_tree_built 1
set sdc [setting HANDOFF_SDC]
require_file $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write the model without source latency
set_clock_latency -source 0 [all_clocks]
set output [setting HANDOFF_OUT]
write_timing_model -cell_name $design -library_name ${design}_$corner $output
require_file $output
puts "handoff_liberty: wrote $output"
