# Routed parasitics of one corner in OpenROAD, as sign-off extracts them
#
# Sign-off reads the layout's DEF into OpenROAD and extracts each corner
# there with the kit's rules and the nominal cut resistances. The router's own
# extraction reads less capacitance on the same wires: on the routed top of
# r69 it gave the clock trunk net clknet_4_1_0_clk 0.427 pF where sign-off
# gave 0.509 pF, and the top's registers came 0.25 to 0.45 ns later at
# sign-off than in the flow. flow/scripts/rcx_parasitics.tcl runs this
# script, one process a corner, and reads the result back.
#
# RCX_LEFS: technology LEF first, then the cells' and macros' LEFs
# RCX_DEF: the routed layout; RCX_RULES: the corner's rules file
# RCX_CUT_LEF: technology LEF whose cut resistances are taken
# RCX_SPEF: the file written

source flow/scripts/corner_parasitics.tcl
foreach lef $::env(RCX_LEFS) { read_lef $lef }
read_def $::env(RCX_DEF)
puts "rcx_extract: cut resistances in ohms: [join [apply_cut_resistances $::env(RCX_CUT_LEF)] {, }]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts "rcx_extract: wrote $::env(RCX_SPEF)"
