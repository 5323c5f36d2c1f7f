rtl/smr_pkg.sv
tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv
tb/cells/sky130_fd_sc_hd__mux2_1.sv
rtl/smr_clock_gate.sv
rtl/smr_sync.sv
rtl/smr_clock_mux.sv
rtl/smr_clock_divider.sv
rtl/smr_clock_reset.sv
rtl/smr_axi_regs.sv
rtl/smr_control.sv
tests/unit/top/tb_clock_control.sv
