# Hand-off abstract and netlists

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_layout: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        puts "handoff_layout: $file is missing or empty"
        exit 1
    }
}

set design [setting HANDOFF_DESIGN]
set_thread_count [setting HANDOFF_THREADS]
set database [setting HANDOFF_DB]
require_file $database
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "handoff_layout: $design, [llength [$block getInsts]] instances"

# Write the abstract
set lef [setting HANDOFF_LEF]
write_abstract_lef -bloat_occupied_layers $lef.part
require_file $lef.part

# Add the block's routing obstructions (the keep-out) to the abstract
# Every occupied layer is already blocked over the whole die, which hides
# the keep-out. Its own rectangles tell the chip team where met1 to met3
# must stay empty for the monitor that is placed later.
set extra {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set rect [format "%.3f %.3f %.3f %.3f" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    lappend extra "    LAYER $layer ;" "     RECT  $rect ;"
    puts "handoff_layout: obstruction on $layer at $rect"
}
set channel [open $lef.part r]
set text [read $channel]
close $channel
set tail "  END\nEND $design\n"
set at [string last $tail $text]
if {$at < 0} {
    puts "handoff_layout: no obstruction section closes $design in $lef.part"
    exit 1
}
if {[llength $extra]} {
    set text "[string range $text 0 $at-1][join $extra \n]\n[string range $text $at end]"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
file delete $lef.part
puts "handoff_layout: wrote $lef with [expr {[llength $extra] / 2}] obstructions of the block"

# Find the cells without signal pins (taps, fill, decap)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}

# Write the netlists
set netlist [setting HANDOFF_NETLIST]
write_verilog -remove_cells $physical $netlist
require_file $netlist
set power_netlist [setting HANDOFF_POWER_NETLIST]
write_verilog -include_pwr_gnd $power_netlist
require_file $power_netlist
puts "handoff_layout: wrote $netlist without [llength $physical] physical cell types, and $power_netlist with power pins"
