tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv
rtl/smr_clock_gate.sv
rtl/smr_recip.sv
rtl/smr_fe_intake.sv
rtl/smr_fe_transform.sv
rtl/smr_fe_strip.sv
rtl/smr_fe_plane.sv
rtl/smr_fe_setup.sv
rtl/smr_fe_broadcast.sv
rtl/smr_front_end.sv
tests/unit/front_end/tb_front_end.sv
