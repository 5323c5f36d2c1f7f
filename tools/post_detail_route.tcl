# After detailed routing of the top (laypnr)
#
# Antenna violations that the router's diode rounds leave, on pins that have
# no row beside them (SRAM pins on a face that looks into a routing channel:
# sign-off of r39 found two such nets, with ratios of 1,174 and 698 against
# 400), get metal bridges, and the router mends the routes after them.
set violations [check_antennas]
puts "post_detail_route: $violations antenna violations after the diode rounds"
if {$violations} {
    repair_antennas -jumper_only
    detailed_route {*}$::all_args
    puts "post_detail_route: [check_antennas] antenna violations after bridges"
}

# Rings of wire leave holes below the minimum area of their layer: sign-off
# of r39 found two on met4 (rule m4.7), which the router's own check does
# not report. finish_route opens them and mends any marker left.
puts "post_detail_route: [finish_route] markers left after finish_route"
