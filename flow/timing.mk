# Flat timing and clock skew across both levels

BUILD ?= build
FLAT_DIR = $(BUILD)/flat
FLAT_KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLAT_LIB_slow = $(FLAT_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
FLAT_LIB_fast = $(FLAT_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLAT_CORNERS = slow fast
TIMING_THREADS ?= 4

# Routed parasitics of each level, one session for each corner, with the
# kit's rules for that corner and its nominal cut resistances, as sign-off
# extracts them. A corner is extracted again when the database, the rules
# or the script change in content, and only once the level's final stage
# has written the database (the lane's views read these files).
EXTRACT_LEVELS = smr_lane smr_top
EXTRACT_CORNERS = slow typical fast
EXTRACT_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
EXTRACT_RULES_slow = $(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.max.calibre
EXTRACT_RULES_typical = $(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
EXTRACT_RULES_fast = $(EXTRACT_RULES_DIR)/rules.openrcx.sky130A.min.calibre
EXTRACT_CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

define extract_rules
$(BUILD)/$(1)/extract_$(2).stamp: FORCE $(BUILD)/$(1)/results/6_final.gds
	$$(call stamp,$(BUILD)/$(1)/results/6_final.odb flow/scripts/extract_corner.tcl $(EXTRACT_CUT_LEF) $(EXTRACT_RULES_$(2)),extract $(1) $(2))

$(BUILD)/$(1)/results/6_final_$(2).spef: $(BUILD)/$(1)/extract_$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@EXTRACT_DESIGN=$(1) EXTRACT_CORNER=$(2) EXTRACT_DB=$(BUILD)/$(1)/results/6_final.odb \
		EXTRACT_RULES=$(EXTRACT_RULES_$(2)) EXTRACT_CUT_LEF=$(EXTRACT_CUT_LEF) EXTRACT_SPEF=$$@ \
		EXTRACT_THREADS=$(TIMING_THREADS) $(PNR_CMD) flow/scripts/extract_corner.tcl > $(BUILD)/$(1)/logs/extract_$(2).log 2>&1; \
		status=$$$$?; grep "^extract_corner:" $(BUILD)/$(1)/logs/extract_$(2).log; \
		test $$$$status -eq 0 -a -s $$@ || { tail -20 $(BUILD)/$(1)/logs/extract_$(2).log; echo "extract_corner: $(1) $(2) failed" >&2; exit 1; }
endef

# The top is extracted as sign-off extracts it: OpenROAD on the routed DEF
# (flow/scripts/rcx_extract.tcl). the router's own extraction read 16% less
# capacitance on the clock trunk of r69 than sign-off, and flat timing
# found tile_data[22] 0.790 ns late where sign-off found 0.219 ns. The
# lane keeps the router's extraction, since its timing views, and with them
# the top's layout, are made from these files.
EXTRACT_LEFS_smr_top = $(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) $(LANE_LEF)
define extract_rcx_rules
$(BUILD)/$(1)/extract_$(2).stamp: FORCE $(BUILD)/$(1)/results/6_final.gds
	$$(call stamp,$(BUILD)/$(1)/results/6_final.def flow/scripts/rcx_extract.tcl flow/scripts/corner_parasitics.tcl $(EXTRACT_CUT_LEF) $(EXTRACT_RULES_$(2)) $(EXTRACT_LEFS_$(1)),extract $(1) $(2) rcx)

$(BUILD)/$(1)/results/6_final_$(2).spef: $(BUILD)/$(1)/extract_$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@RCX_DESIGN=$(1) RCX_CORNER=$(2) RCX_DEF=$(BUILD)/$(1)/results/6_final.def RCX_LEFS="$(EXTRACT_LEFS_$(1))" \
		RCX_RULES=$(EXTRACT_RULES_$(2)) RCX_CUT_LEF=$(EXTRACT_CUT_LEF) RCX_SPEF=$$@.raw \
		$(RCX_CMD) -no_splash -no_init -threads 1 -exit flow/scripts/rcx_extract.tcl > $(BUILD)/$(1)/logs/extract_$(2).log 2>&1; \
		status=$$$$?; grep "^rcx_extract:" $(BUILD)/$(1)/logs/extract_$(2).log; \
		test $$$$status -eq 0 -a -s $$@.raw || { tail -20 $(BUILD)/$(1)/logs/extract_$(2).log; echo "rcx_extract: $(1) $(2) failed" >&2; exit 1; }
	@# The marks that flat timing reads back (flow/scripts/extract_corner.tcl)
	@{ printf '// design %s\n// corner %s\n// rules %s\n// database %s\n' $(1) $(2) $(notdir $(EXTRACT_RULES_$(2))) $(abspath $(BUILD)/$(1)/results/6_final.def); \
		cat $$@.raw; } > $$@.new && rm $$@.raw && mv $$@.new $$@
endef
$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extract_rules,smr_lane,$(corner))))
$(foreach corner,$(EXTRACT_CORNERS),$(eval $(call extract_rcx_rules,smr_top,$(corner))))
EXTRACT_SPEFS = $(foreach level,$(EXTRACT_LEVELS),$(foreach corner,$(EXTRACT_CORNERS),$(BUILD)/$(level)/results/6_final_$(corner).spef))

# Inputs: the routed results by default. FLAT_STAGE=3_place times the placed
# netlists with placement estimates and ideal clocks, from copies that
# flat-place makes.
FLAT_STAGE ?= 6_final
ifeq ($(FLAT_STAGE),3_place)
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/3_place/smr_top.v
FLAT_LANE_NETLIST ?= $(FLAT_DIR)/3_place/smr_lane.v
FLAT_TOP_SPEF_slow ?= $(FLAT_DIR)/3_place/smr_top.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_DIR)/3_place/smr_top.spef
FLAT_LANE_SPEF_slow ?= $(FLAT_DIR)/3_place/smr_lane.spef
FLAT_LANE_SPEF_fast ?= $(FLAT_DIR)/3_place/smr_lane.spef
FLAT_PARASITICS ?= estimate
FLAT_CLOCKS ?= ideal
FLAT_SETUP = flat-place
endif
FLAT_TOP_NETLIST ?= $(BUILD)/smr_top/results/6_final.v
FLAT_LANE_NETLIST ?= $(BUILD)/smr_lane/results/6_final.v
FLAT_TOP_SPEF_slow ?= $(BUILD)/smr_top/results/6_final_slow.spef
FLAT_TOP_SPEF_fast ?= $(BUILD)/smr_top/results/6_final_fast.spef
FLAT_LANE_SPEF_slow ?= $(BUILD)/smr_lane/results/6_final_slow.spef
FLAT_LANE_SPEF_fast ?= $(BUILD)/smr_lane/results/6_final_fast.spef
FLAT_PARASITICS ?= spef
FLAT_SETUP ?= $(sort $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_$(corner)) $(FLAT_LANE_SPEF_$(corner))))
FLAT_CLOCKS ?= propagated
FLAT_SRAM_LIB ?= $(BUILD)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
FLAT_SDC ?= flow/sdc/smr_top.func.sdc flow/sdc/smr_top.shift.sdc
FLAT_LIMITS ?= signoff/smr_top.limits.toml
FLAT_UNANNOTATED_PCT ?= 0.1

# One session a corner: with both loaded, generated clocks mix corners
flat_run = env FLAT_CORNER=$(2) FLAT_CELL_LIB=$(FLAT_LIB_$(2)) FLAT_SRAM_LIB="$(FLAT_SRAM_LIB)" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF_$(2)) \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC="$(FLAT_SDC)" \
	FLAT_LIMITS=$(FLAT_LIMITS) FLAT_UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) FLAT_THREADS=$(TIMING_THREADS) \
	FLAT_RESULT=$(FLAT_DIR)/$(FLAT_STAGE)_$(2) \
	$(PNR_CMD) scripts/$(1).tcl > $(FLAT_DIR)/$(FLAT_STAGE)_$(2).$(1).log 2>&1; \
	status=$$?; grep "^$(1):" $(FLAT_DIR)/$(FLAT_STAGE)_$(2).$(1).log; \
	test $$status -eq 0 || { echo "$(1): $(2) failed, see $(FLAT_DIR)/$(FLAT_STAGE)_$(2).$(1).log" >&2; exit 1; }

FLAT_SUMMARY = $(FLAT_DIR)/$(FLAT_STAGE)_summary.rst

.PHONY: extract flat-timing clock-skew flat-place
extract: $(EXTRACT_SPEFS)

flat-timing: $(FLAT_SETUP)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_run,flat_timing,slow)
	@$(call flat_run,flat_timing,fast)
	@{ printf '%s\n' '.. list-table:: Flat timing, $(FLAT_STAGE), worst slack in ns' '   :header-rows: 1' '' \
		'   * - Mode' '     - Corner' '     - Setup' '     - Setup TNS' '     - Setup failing' \
		'     - Setup into lanes' '     - Setup out of lanes' '     - Hold' '     - Hold TNS' '     - Hold failing' \
		'     - Hold into lanes' '     - Hold out of lanes'; \
		cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(FLAT_STAGE)_$(corner).rows); \
		printf '%s\n' '' '.. list-table:: Paths across each lane boundary, $(FLAT_STAGE), worst slack in ns' '   :header-rows: 1' '' \
		'   * - Mode' '     - Corner' '     - Lane' '     - Setup into' '     - Setup out of' '     - Hold into' '     - Hold out of'; \
		cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(FLAT_STAGE)_$(corner).lanes); } > $(FLAT_SUMMARY)
	@echo "flat_timing: summary in $(FLAT_SUMMARY)"

# Skew needs the clock network timed, also before the tree
clock-skew: FLAT_CLOCKS = propagated
clock-skew: $(FLAT_SETUP)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_run,clock_skew,slow)
	@$(call flat_run,clock_skew,fast)

# Placed inputs: netlists without physical-only cells, and the placer's
# wire estimates written as SPEF, from copies of the placed databases. The
# estimates take their units from the first library, so one is read first.
FLAT_PLACE_FROM ?= $(BUILD)
flat-place:
	@mkdir -p $(FLAT_DIR)/3_place
	@for level in smr_lane smr_top; do \
		cp $(FLAT_PLACE_FROM)/$$level/results/3_place.odb $(FLAT_DIR)/3_place/$$level.odb || exit 1; \
		printf '%s\n' "read_liberty $(FLAT_LIB_slow)" "read_liberty $(FLAT_SRAM_LIB)" \
			"read_db $(FLAT_DIR)/3_place/$$level.odb" \
			"source $(FLOW_HOME)/platforms/sky130hd/setRC.tcl" \
			"write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $(FLAT_DIR)/3_place/$$level.v" \
			"estimate_parasitics -placement -spef_file $(FLAT_DIR)/3_place/$$level.spef" \
			| $(PNR_CMD) /dev/stdin > $(FLAT_DIR)/3_place/$$level.log 2>&1 \
			|| { tail -20 $(FLAT_DIR)/3_place/$$level.log; exit 1; }; \
		echo "flat_place: $$level netlist and placement estimates in $(FLAT_DIR)/3_place"; \
	done
