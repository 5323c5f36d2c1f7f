# Wire parasitics of the top's post-route repair (laypnr)
#
# The flow's own extraction of the routed top (the platform's rules) read
# about 6% less capacitance and 28% less resistance than the kit's rules
# for the slow corner, which sign-off takes. On the routed top of r36 the
# flow's extraction found 999 pins over the slew limit where an extraction
# with the kit's slow rules found 1,455 and sign-off 1,340. With the rules
# file named here, laypnr's estimates of the wires that the repair adds
# foretell that extraction, and -flow keeps the rules in force when the
# platform's layer values are read next.
set_extraction_rules_file -flow $::env(RCX_RULES)
source $::env(PLATFORM_DIR)/setRC.tcl
