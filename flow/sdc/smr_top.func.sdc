# Verden-SMR top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 9.524 [get_ports clk]
set_clock_uncertainty -setup 0.300 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# AXI clock
# The divider gates clk with its phase register, so axi_clk is high for the
# first half of every other core period. The clock is created on the gate's
# output, after the register, so that the tree builder can follow it.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_reset.u_divider.u_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.600 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.050 [get_clocks axi_clk]

# Test mode
# Functional mode: the divider drives axi_clk and the synchronizers drive
# the resets.
set_case_analysis 0 [get_ports scan_mode]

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

# Reset pins
# Both resets are asynchronous at the pins and go only into their
# synchronizers. A bound keeps the wire to the first stage short. The pins'
# other loads are the test-mode bypass multiplexers, which case analysis
# holds off here and the shift constraints time.
set reset_pins [get_ports {rst_n axi_rst_n}]
set reset_first [get_pins {u_clock_reset.u_core_reset_sync.first_q*/D u_clock_reset.u_axi_reset_sync.first_q*/D}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_pins -to $reset_first
if {[info exists ::env(FLOW_SHIFT_PATHS)]} {
    # In shift mode the pins are data at the shift clock, and the whole
    # sign-off run of r39 found hold 0.159 ns short from axi_rst_n to its
    # synchronizer's first stage. The flow times that hold here with the
    # shift mode's budget, so that its hold repair pads the path.
    set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $reset_pins
} else {
    set_false_path -hold -from $reset_pins
}

# Vertex stream, south edge
set core [at_mean_arrival core_clk]
set vertex_in [get_ports {vtx_valid vtx_data*}]
set_input_delay {*}$core -max 4.3 $vertex_in
set_input_delay {*}$core -min 0.0 $vertex_in
set_output_delay {*}$core -max 4.3 [get_ports vtx_ready]
set_output_delay {*}$core -min 0.0 [get_ports vtx_ready]

# Tile stream, east edge
set tile_out [get_ports {tile_valid tile_data* tile_last}]
set_input_delay {*}$core -max 5.0 [get_ports tile_ready]
set_input_delay {*}$core -min 0.0 [get_ports tile_ready]
set_output_delay {*}$core -max 5.0 $tile_out
set_output_delay {*}$core -min 0.0 $tile_out

# Interrupt and AXI phase, south edge
set status_out [get_ports {irq axi_phase}]
set_output_delay {*}$core -max 4.3 $status_out
set_output_delay {*}$core -min 0.0 $status_out

# Scan ports, south edge
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 4.3 $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max 4.3 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# AXI4-Lite, south edge
set axi [at_mean_arrival axi_clk]
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -max 7.6 $axi_in
set_input_delay {*}$axi -min 0.0 $axi_in
set_output_delay {*}$axi -max 7.6 $axi_out
set_output_delay {*}$axi -min 0.0 $axi_out
