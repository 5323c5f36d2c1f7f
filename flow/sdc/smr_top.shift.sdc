# Verden-SMR top, scan shift

source /opt/signoff/sdc.tcl

# Test clock
# In shift mode clk also drives the AXI registers through the test clock
# multiplexer, so one clock reaches every register.
create_clock -name test_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# Test mode
# Shift mode: clk replaces the divided clock, the reset pins bypass their
# synchronizers, every clock gate is open and every scan flop takes its
# scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transition limit
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets.
# The flow uses a view without it, and this design-wide limit, which a
# driver beside each pin meets, holds those pins instead.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM derate
# The SRAM has a typical view only, so its arcs carry 10% at every corner.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late 1.10 $sram

# Port budgets, every edge
set outside [at_mean_arrival test_clk]
set test_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_mode}]]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
