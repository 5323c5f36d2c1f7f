# Equivalence of each level with the RTL

EQUIV_RTL = rtl/smr_pkg.sv $(filter-out rtl/smr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQUIV_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_SRAM_LIB = build/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
EQUIV_LANE_LIB = build/smr_lane/views/smr_lane_slow.lib
EQUIV_BUDGET = 600

.PHONY: equiv equiv-smr_lane equiv-smr_top
equiv: equiv-smr_lane equiv-smr_top

equiv-smr_lane:
	EQUIV_LIBS="$(EQUIV_CELL_LIB)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
	tools/equiv/run.sh smr_lane $(EQUIV_RTL)

# Take the lanes and SRAMs as library cells, as the synthesis does, so that
# both are compared at their pins. The top's reference names the bits of
# unpacked arrays as its synthesis does (--names slang, the register names
# of sign-off's RTL check); with element names it found no relation
# between the registers.
equiv-smr_top:
	EQUIV_REF_OPTIONS="--names slang" \
	EQUIV_LIBS="$(EQUIV_CELL_LIB) $(EQUIV_SRAM_LIB) $(EQUIV_LANE_LIB)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
	tools/equiv/run.sh smr_top $(EQUIV_RTL)
