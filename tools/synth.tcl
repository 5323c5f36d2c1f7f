# Synthesis of one level

# Read the level's settings
foreach name {SYNTH_TOP SYNTH_FILES SYNTH_LIBS SYNTH_LEFS SYNTH_SDC SYNTH_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth: $name is not set" }
}
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
puts "synth: $top into $out, $threads threads"
set_thread_count $threads

# Libraries, slow corner first
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
set tech 1
foreach lef $::env(SYNTH_LEFS) {
    if {$tech} { read_lef -tech $lef; set tech 0 } else { read_lef $lef }
}

# Bar scan flops, so the flow's scan swap finds plain flops only, clock
# gates without a test input, and cells that belong to hold repair or to
# other supplies
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Register names follow the RTL, for the equivalence and RTL checks. Where
# SYNTH_REGISTER_NAMES gives the names that Yosys with slang gives the RTL
# (flow/scripts/register_names.sh), by which sign-off's RTL check pairs
# registers, the registers take those names: bits of unpacked arrays are
# named as that reader names them (-arrays bits), and the list settles the
# arrays whose rows it joins or keeps apart. Without the list, the check of
# the top read element k of entry_valid_q[8] as entry_valid_q[7 - k] and
# found 1,656 registers with other next states.
set register_names [expr {[info exists ::env(SYNTH_REGISTER_NAMES)] ? $::env(SYNTH_REGISTER_NAMES) : ""}]
set read_options {}
if {$register_names ne ""} {
    if {![file isfile $register_names]} { error "synth: no register list $register_names" }
    set_register_policy -like $register_names keep
    lappend read_options -arrays bits
    puts "synth: register names from $register_names"
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# Sources
set options [list -top $top {*}$read_options]
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the intermediate stages as proof hints for the equivalence check
synthesize -effort high -stages $out/stages
report_results
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v

# Record the fate of every register bit of the RTL. Sign-off's [[retimed]]
# list may name only bits that this record shows joined or moved.
write_register_record -stored $out/registers.tsv
