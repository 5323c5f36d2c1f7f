# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show macros, pins and the cell density, or the routes of a routed
# level; leave out the supply nets
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set options {}
foreach {control value} [list \
    "Nets/Power" false "Nets/Ground" false "Misc/Instances/Blockages" true "Misc/Scale bar" true \
    "Heat Maps/Placement Density" [expr {$routed ? "false" : "true"}]] {
    lappend options -display_option [list $control $value]
}
# Keep the picture 400 pixels tall
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
save_image -resolution [expr {$height / 400.0}] {*}$options $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
