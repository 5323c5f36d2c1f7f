rtl/smr_hub.sv
rtl/smr_hub_arbiter.sv
rtl/smr_hub_grant.sv
rtl/smr_hub_depth.sv
rtl/smr_hub_lookup.sv
rtl/smr_hub_phase.sv
rtl/smr_bank.sv
rtl/smr_sram.sv
rtl/smr_readout.sv
rtl/smr_reset_pipe.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
rtl/smr_clock_gate.sv
tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv
tests/unit/hub/tb_smr_hub.sv
