# Routed parasitics for one corner

set design $::env(EXTRACT_DESIGN)
set corner $::env(EXTRACT_CORNER)
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)
set started [clock milliseconds]
foreach file [list $::env(EXTRACT_DB) $rules $::env(EXTRACT_CUT_LEF)] {
    if {![file isfile $file]} {
        puts "extract_corner: FAIL $file is missing"
        exit 1
    }
}
set_thread_count $::env(EXTRACT_THREADS)

# Read the routed database
puts "extract_corner: $design $corner, reading $::env(EXTRACT_DB)"
read_db $::env(EXTRACT_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    puts "extract_corner: FAIL the database holds [$block getName], not $design"
    exit 1
}

# Take the cut resistances from the kit's nominal technology LEF
source flow/scripts/corner_parasitics.tcl
if {[catch {apply_cut_resistances $::env(EXTRACT_CUT_LEF)} applied]} {
    puts "extract_corner: FAIL $applied"
    exit 1
}
puts "extract_corner: cut resistances in ohms: [join $applied {, }]"

# Extract with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef.raw

# Mark the file with its design and corner
# The flat timing reads these lines back and refuses a file of another
# corner or design, since the SPEF format itself names neither.
set output [open $spef.new w]
puts $output "// design $design"
puts $output "// corner $corner"
puts $output "// rules [file tail $rules]"
puts $output "// database [file normalize $::env(EXTRACT_DB)]"
set input [open $spef.raw]
fconfigure $input -translation binary
fconfigure $output -translation binary
fcopy $input $output
close $input
close $output
file delete $spef.raw
file rename -force $spef.new $spef
puts [format "extract_corner: %s %s done in %.1f s, %s" $design $corner \
    [expr {([clock milliseconds] - $started) / 1000.0}] $spef]
