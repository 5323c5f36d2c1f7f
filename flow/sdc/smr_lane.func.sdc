# Fragment lane, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 9.524 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# Shift enable
# scan_en is low in functional mode. The flow sets FLOW_SHIFT_PATHS to leave
# it free, so that repair also sees the shift paths and fixes their hold.
if {[info exists ::env(FLOW_SHIFT_PATHS)]} {
    # Keep the enable's own paths out of the flow's functional timing; the
    # shift SDC times them at 40 ns
    set_false_path -from [get_ports scan_en]
} else {
    # Hold the scan inputs and the clock gates' test inputs off
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Every port is registered on both sides. Of the 9.224 ns left after
# uncertainty, about 1.0 ns goes to the avenue wire and each side gets about
# 4.1 ns, so 5.4 ns of the period lies outside the lane.
set outside [at_mean_arrival core_clk]
set lane_inputs [get_ports {scan_in* cfg_* bcast_kind* bcast_data* lookup_open lk_grant lk_texels* dp_old*}]
set lane_outputs [get_ports {lk_valid lk_mask* lk_footprint* dp_valid dp_bank dp_addr* dp_mask* dp_new* wr_* lane_eop scan_out*}]
set_input_delay {*}$outside -max 5.4 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max 5.4 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# Reset
# The top drives each lane's rst_n from a reset pipeline register of the
# lane's own (g_lane_reset[l].u_pipe), so the release takes little of the
# period outside the lane, and the lane's reset tree, 2.3 mm tall, keeps
# the rest
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Broadcast handshake
# The top joins the four lanes' bcast_ready and returns the result on every
# lane's bcast_valid in the same cycle, so the pair is not registered at the
# top. The lane gets 2.7 ns for bcast_valid into its FIFO control and
# 1.7 ns for bcast_ready, a register output, and the top 4.8 ns. With 2.2 ns
# each, the routed lane of r22 missed by 0.58 ns on bcast_valid.
set_input_delay {*}$outside -max 6.5 [get_ports bcast_valid]
set_input_delay {*}$outside -min 0.0 [get_ports bcast_valid]
set_output_delay {*}$outside -max 7.5 [get_ports bcast_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bcast_ready]

# Lane number
# The top ties lane_id to constants, so it needs no more than the tie
# cell's wire.
set_input_delay {*}$outside -max 0.5 [get_ports lane_id*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_id*]
