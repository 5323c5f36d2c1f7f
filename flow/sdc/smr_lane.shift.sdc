# Fragment lane, scan shift

source /opt/signoff/sdc.tcl

# Test clock
create_clock -name test_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# Shift enable
# Shift mode: every clock gate is open and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
set outside [at_mean_arrival test_clk]
set test_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
