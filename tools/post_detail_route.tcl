# After detailed routing of the top (laypnr)
#
# Rings of wire leave holes below the minimum area of their layer: sign-off
# of r39 found two on met4 (rule m4.7), which the router's own check does
# not report. finish_route opens them and mends any marker left.
#
# Metal bridges for the antenna violations that the router's diode rounds
# leave (repair_antennas -jumper_only) were tried here on r42: the router's
# count stayed at 69, and sign-off's antenna check then found 30 nets, 29
# of them at SRAM pins on met4 and via4, against 2 on r39, which had no
# such step. The step is left out.
puts "post_detail_route: [check_antennas] antenna violations after the diode rounds"
puts "post_detail_route: [finish_route] markers left after finish_route"

# finish_route leaves rings closed through a via's enclosure (a met4 hole
# of r66, rule m4.7, on net308940): fill such holes
source flow/scripts/fill_holes.tcl
