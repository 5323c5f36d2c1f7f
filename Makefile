# Verden-SMR build

include tools/tools.mk

LEVEL ?= smr_top
PYTHON_EXE ?= python3
BUILD = build
SRAM_DIR = $(BUILD)/sram
RUNS = runs

RTL = rtl/smr_pkg.sv $(filter-out rtl/smr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# A level's synthesis reruns when its own sources change: the lane's are
# those of its design description
RTL_smr_lane := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('designs/smr_lane.json'))['files']))")
RTL_smr_top = $(RTL)
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
SLOW_LIB = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB = $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF = $(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
FLOW_HOOKS = $(addprefix flow/scripts/,pins.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl pad_ties.tcl keep_port_buffers.tcl port_buffers_at_pins.tcl lane_port_buffers.tcl lane_regions.tcl)
FLOW_HOOKS_smr_top = flow/scripts/macros.tcl flow/scripts/regions.tcl flow/scripts/regions_end.tcl flow/scripts/lane_reset_at_pins.tcl flow/scripts/reset_sync_at_pins.tcl flow/scripts/place_repair.tcl flow/scripts/scan_out_gate.tcl
CTS_HOOKS = flow/scripts/pad_ties.tcl flow/scripts/post_cts.tcl flow/scripts/lane_clock_latency.tcl flow/scripts/clock_latency.tcl flow/scripts/timing_modes.tcl
CTS_HOOKS_smr_top = flow/sdc/smr_top.shift.sdc
ROUTE_HOOKS = flow/scripts/pre_global_route.tcl flow/scripts/post_global_route.tcl
# Post-route repair, a stage of its own after routing (ECO_LEVEL names its
# script; empty, the routed database passes on as it is). The top's repair
# of flow/scripts/eco.tcl left 5,271 violations in detailed routing on r14
# (runs/r14_top.rst), and 2,463 on r35, most in the lanes' pin channel,
# where detailed routing alone had left none (runs/r32_bank_channels.rst).
ECO_smr_top ?= $(TOOLS_ECO)
ECO_INPUTS_smr_top = $(TOOLS_ECO_INPUTS) flow/scripts/corner_parasitics.tcl flow/scripts/eco_round.tcl \
	flow/scripts/timing_modes.tcl flow/sdc/smr_top.shift.sdc flow/scripts/clock_trim.tcl flow/scripts/clock_latency.tcl flow/scripts/fill_holes.tcl \
	flow/scripts/buffer_pairs.tcl flow/scripts/beside_pin.tcl flow/scripts/rcx_parasitics.tcl flow/scripts/rcx_extract.tcl
ROUTE_HOOKS_smr_top = flow/scripts/sram_pin_buffers.tcl flow/scripts/lane_pin_diodes.tcl flow/scripts/beside_pin.tcl \
	flow/scripts/timing_modes.tcl flow/sdc/smr_top.shift.sdc flow/scripts/fill_holes.tcl $(TOOLS_ROUTE_HOOKS)
# The lane takes its repair always: on the outline of r32 the routed lane
# read -0.06 ns in the flow, on a path launched under a gated branch of
# its clock tree (runs/r32_bank_channels.rst)
ECO_smr_lane ?= flow/scripts/eco.tcl
ECO_INPUTS_smr_lane = flow/scripts/corner_parasitics.tcl flow/scripts/eco_round.tcl
ROUTE_HOOKS_smr_lane =
# The final report's hook, which times each corner on its own extraction
FINISH_HOOKS = flow/scripts/final_corners.tcl flow/scripts/corner_parasitics.tcl flow/scripts/timing_modes.tcl
FINISH_HOOKS_smr_top = flow/sdc/smr_top.shift.sdc

# The top's registers take the names that sign-off's RTL check pairs them
# by (flow/scripts/register_names.sh); the lane's check pairs every register
# under synthesis's own names
REGISTER_NAMES_smr_top = flow/scripts/register_names.sh flow/scripts/register_list.py

# Lane views for the top, from the lane's placed database
LANE_VIEWS = $(BUILD)/smr_lane/views
LANE_LEF = $(LANE_VIEWS)/smr_lane.lef
LANE_LIB = $(LANE_VIEWS)/smr_lane_slow.lib

.PHONY: all synth floorplan place cts detail-route route final check-floorplan check-floorplan-bad picture picture-routed gate gate-routed gate-detail early bench bench-mutants model handoff ci ci-bench ci-flow clean FORCE
all: place

# Content stamps: a stamp is rewritten only when the hashes of its inputs
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# SRAM run-time views
$(SRAM_DIR)/views.stamp: flow/scripts/sram_views.sh
	flow/scripts/sram_views.sh $(SRAM_DIR)
	touch $@

# Flow call for one level: results, logs and reports stay under build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=base \
	BUILD_DIR=$(BUILD)/$(1) WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects \
	SRAM_DIR=$(SRAM_DIR) LANE_VIEWS=$(LANE_VIEWS)

# One flow step, its output in the level's log folder
flow_step = mkdir -p $(BUILD)/$(1)/logs && $(call orfs,$(1)) $(2) $(3) > $(BUILD)/$(1)/logs/make_$(2).log 2>&1 \
	|| { tail -40 $(BUILD)/$(1)/logs/make_$(2).log; exit 1; }

# Own script in the flow's settings of one level
run_in = $(call orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

# Stages of one level
define level_rules
$(1)_CONFIG = flow/$(1)/config.mk flow/common.mk $(2)

# The lane's views enter by their content, through the stamp: a lane run
# again with the same result does not redo the top
$(BUILD)/$(1)/synth.stamp: FORCE $(3)
	$$(call stamp,$$(RTL_$(1)) tools/synth.tcl $(2) $(3) $$(REGISTER_NAMES_$(1)),$(4) $$(SYNTH_CMD))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.stamp $(SRAM_DIR)/views.stamp | $(3)
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synth: $(1)"
	$$(if $$(REGISTER_NAMES_$(1)),@flow/scripts/register_names.sh $(1) $(BUILD)/$(1)/synth/registers.list "$(7)" \
		$(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIB) -- $(RTL))
	@SYNTH_REGISTER_NAMES=$$(if $$(REGISTER_NAMES_$(1)),$(BUILD)/$(1)/synth/registers.list) \
	SYNTH_TOP=$(1) SYNTH_FILES="$(RTL)" SYNTH_SDC=$(2) SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_LIBS="$(SLOW_LIB) $(5)" SYNTH_LEFS="$(KIT_LEF)/sky130_fd_sc_hd.tlef $(KIT_LEF)/sky130_fd_sc_hd_merged.lef $(6)" \
	SYNTH_BLACKBOXES="$(7)" NUM_CORES=8 $(SYNTH_CMD) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack) " $(BUILD)/$(1)/synth/synth.log

$(BUILD)/$(1)/outline.mk: $(BUILD)/$(1)/synth/synth.v flow/scripts/outline.tcl $$($(1)_CONFIG)
	@$$(call run_in,$(1),flow/scripts/outline.tcl) OUTLINE_NETLIST=$(BUILD)/$(1)/synth/synth.v > /dev/null
	@grep "^outline:" $(BUILD)/$(1)/logs/outline.log
	@test -s $$@

$(BUILD)/$(1)/results/1_synth.odb: $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/outline.mk
	@mkdir -p $(BUILD)/$(1)/results
	@cp $(BUILD)/$(1)/synth/synth.v $(BUILD)/$(1)/results/1_2_yosys.v
	@cp $(2) $(BUILD)/$(1)/results/1_2_yosys.sdc
	@echo "flow: $(1) netlist"
	@$$(call flow_step,$(1),do-1_synth)

$(BUILD)/$(1)/floorplan.stamp: FORCE
	$$(call stamp,$$($(1)_CONFIG) $(FLOW_HOOKS) $(FLOW_HOOKS_$(1)),floorplan)

$(BUILD)/$(1)/results/2_floorplan.odb: $(BUILD)/$(1)/results/1_synth.odb $(BUILD)/$(1)/floorplan.stamp
	@echo "flow: $(1) floorplan"
	@$$(call flow_step,$(1),do-floorplan)
	@grep -h "^macros:\|^pdn:\|^pins:\|^scan_swap:\|Design area" $(BUILD)/$(1)/logs/make_do-floorplan.log | tail -30
	@$$(call run_in,$(1),flow/scripts/write_def.tcl) DEF_STAGE=2_floorplan > /dev/null

$(BUILD)/$(1)/results/3_place.odb: $(BUILD)/$(1)/results/2_floorplan.odb
	@echo "flow: $(1) placement"
	@$$(call flow_step,$(1),do-place)
	@grep -h "^scan_stitch:\|Final overflow\|Design area" $(BUILD)/$(1)/logs/make_do-place.log | tail -14
	@$$(call run_in,$(1),flow/scripts/write_def.tcl) DEF_STAGE=3_place > /dev/null

$(RUNS)/$(1)_place.png: $(BUILD)/$(1)/results/3_place.odb flow/scripts/picture.tcl
	TECH_LEF=$(KIT_LEF)/sky130_fd_sc_hd.tlef SC_LEF=$(KIT_LEF)/sky130_fd_sc_hd_merged.lef ADDITIONAL_LEFS="$(6)" \
	PICTURE_DEF=$(BUILD)/$(1)/results/3_place.def PICTURE_FILE=$$@ $(VIEWER_CMD) flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

$(RUNS)/$(1)_route.png: $(BUILD)/$(1)/results/6_final.gds flow/scripts/picture.tcl
	TECH_LEF=$(KIT_LEF)/sky130_fd_sc_hd.tlef SC_LEF=$(KIT_LEF)/sky130_fd_sc_hd_merged.lef ADDITIONAL_LEFS="$(6)" \
	PICTURE_DEF=$(BUILD)/$(1)/results/6_final.def PICTURE_FILE=$$@ PICTURE_ROUTED=1 \
	$(VIEWER_CMD) flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/picture_route.log 2>&1

$(BUILD)/$(1)/cts.stamp: FORCE
	$$(call stamp,$$($(1)_CONFIG) $(CTS_HOOKS) $(CTS_HOOKS_$(1)),cts $$(CTS_ARGS_$(1)))

$(BUILD)/$(1)/results/4_cts.odb: $(BUILD)/$(1)/results/3_place.odb $(BUILD)/$(1)/cts.stamp
	@echo "flow: $(1) clock tree"
	@$$(call flow_step,$(1),do-cts,$$(if $$(CTS_ARGS_$(1)),CTS_ARGS="$$(CTS_ARGS_$(1))"))
	@grep -h "^worst slack\|Clock net\|Sinks" $(BUILD)/$(1)/logs/4_1_cts.log | tail -8

$(BUILD)/$(1)/route.stamp: FORCE
	$$(call stamp,$$($(1)_CONFIG) $(ROUTE_HOOKS) $(ROUTE_HOOKS_$(1)),route)

# The flow's routing stage ends in 5_3_fillcell.odb; 5_route.odb belongs to
# the post-route stage below, so the flow's own copy goes
$(BUILD)/$(1)/results/5_3_fillcell.odb: $(BUILD)/$(1)/results/4_cts.odb $(BUILD)/$(1)/route.stamp
	@echo "flow: $(1) routing"
	@$$(call flow_step,$(1),do-route)
	@rm -f $(BUILD)/$(1)/results/5_route.odb
	@grep -h "^worst slack\|Final overflow\|Total wire length =\|Number of violations\|antenna violations\|^post_" \
		$(BUILD)/$(1)/logs/5_1_grt.log $(BUILD)/$(1)/logs/5_2_route.log | tail -14

$(BUILD)/$(1)/eco.stamp: FORCE
	$$(call stamp,$$($(1)_CONFIG) $$(ECO_$(1)) $$(ECO_INPUTS_$(1)),eco $$(ECO_$(1)))

$(BUILD)/$(1)/results/5_route.odb: $(BUILD)/$(1)/results/5_3_fillcell.odb $(BUILD)/$(1)/eco.stamp
	$$(if $$(ECO_$(1)),@echo "flow: $(1) post-route repair" && $$(call run_in,$(1),$$(ECO_$(1))) > /dev/null && \
		grep -h "^eco:\|^routed_repair:\|^worst slack" $(BUILD)/$(1)/logs/$$(basename $$(notdir $$(ECO_$(1)))).log,\
		@cp $$< $$@)

$(BUILD)/$(1)/finish.stamp: FORCE
	$$(call stamp,$$($(1)_CONFIG) $(FINISH_HOOKS) $(FINISH_HOOKS_$(1)),finish)

$(BUILD)/$(1)/results/6_final.gds: $(BUILD)/$(1)/results/5_route.odb $(BUILD)/$(1)/finish.stamp
	@echo "flow: $(1) fill, final report and GDS"
	@$$(call flow_step,$(1),do-finish)
	@$$(call flow_step,$(1),do-gds)
	@$$(call run_in,$(1),flow/scripts/write_def.tcl) DEF_STAGE=6_final > /dev/null

$(BUILD)/$(1)/checked.stamp: $(BUILD)/$(1)/results/3_place.odb scripts/check_floorplan.tcl
	@$$(call run_in,$(1),scripts/check_floorplan.tcl) CHECK_LAYOUT=$(CURDIR)/$(BUILD)/$(1)/results/3_place.def \
		> $(BUILD)/$(1)/logs/check.out 2>&1; status=$$$$?; grep "^check_floorplan" $(BUILD)/$(1)/logs/check.out; exit $$$$status
	touch $$@
endef

$(eval $(call level_rules,smr_lane,flow/sdc/smr_lane.func.sdc,,lane,,,))
$(eval $(call level_rules,smr_top,flow/sdc/smr_top.func.sdc,$(LANE_LEF) $(LANE_LIB),top,$(SRAM_LIB) $(LANE_LIB),$(SRAM_LEF) $(LANE_LEF),smr_lane))

# Lane views for the top: abstract, timing and GDS from the routed lane, one
# corner a session, each on the lane's extraction for that corner
# (flow/timing.mk). The timing views come from constraints without the
# input drivers, which would otherwise count in every arc and name the
# slow library at the fast corner.
LANE_RESULTS = $(BUILD)/smr_lane/results
LANE_GDS = $(LANE_VIEWS)/smr_lane.gds
$(LANE_LEF) $(LANE_LIB) $(LANE_GDS): $(LANE_RESULTS)/6_final.gds flow/scripts/lef_antenna.awk flow/scripts/pin_shapes.py \
		$(foreach corner,slow fast typical,$(LANE_RESULTS)/6_final_$(corner).spef)
	@echo "flow: smr_lane views"
	@mkdir -p $(LANE_VIEWS)
	@cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_views.odb
	@grep -v '^set_driving_cell' $(LANE_RESULTS)/6_final.sdc > $(LANE_RESULTS)/6_views.sdc
	@for corner in slow fast typical; do \
		cp $(LANE_RESULTS)/6_final_$$corner.spef $(LANE_RESULTS)/6_views.spef && \
		$(call flow_step,smr_lane,do-generate_abstract,ABSTRACT_SOURCE=6_views CORNERS=$$corner \
			TYPICAL_LIB_FILES=$(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib) && \
		mv $(LANE_RESULTS)/smr_lane_$$corner.lib $(LANE_VIEWS)/ || exit 1; \
	done
	@awk -f flow/scripts/lef_antenna.awk $(LANE_RESULTS)/smr_lane.lef > $(LANE_LEF)
	@$(PYTHON_EXE) flow/scripts/pin_shapes.py $(LANE_RESULTS)/6_final.gds $(LANE_GDS)

# Per-level targets
synth: $(BUILD)/$(LEVEL)/synth/synth.v
floorplan: $(BUILD)/$(LEVEL)/results/2_floorplan.odb
place: $(BUILD)/$(LEVEL)/results/3_place.odb
cts: $(BUILD)/$(LEVEL)/results/4_cts.odb
detail-route: $(BUILD)/$(LEVEL)/results/5_3_fillcell.odb
route: $(BUILD)/$(LEVEL)/results/5_route.odb
# The lane's final stage also writes its views, since its sign-off reads
# the GDS with the pin shapes that the top's wires reach: after the lane
# alone was rebuilt, the sign-off runs of r36 and r38 read the views of r34
# and failed LVS
final: $(BUILD)/$(LEVEL)/results/6_final.gds $(if $(filter smr_lane,$(LEVEL)),$(LANE_LEF))
check-floorplan: $(BUILD)/$(LEVEL)/checked.stamp

# The floorplan check on a layout with a planted fault must fail on the
# fault's item: LEVEL:FAULT:ITEM
check-floorplan-bad: $(BUILD)/smr_top/results/3_place.odb $(BUILD)/smr_lane/results/3_place.odb
	@for case in smr_top:scan-gate:scan_chains smr_top:lane-channel:channels smr_top:keepout-cell:keepout_cells \
		smr_lane:lane-pin:pin_sides; do \
		level=$${case%%:*}; item=$${case##*:}; fault=$${case#*:}; fault=$${fault%:*}; \
		python3 tests/floorplan/bad_inputs.py $$fault $(BUILD)/$$level/results/3_place.def $(BUILD)/$$level/bad_$$fault.def || exit 1; \
		if $(call run_in,$$level,scripts/check_floorplan.tcl) CHECK_LAYOUT=$(CURDIR)/$(BUILD)/$$level/bad_$$fault.def \
			> $(BUILD)/$$level/logs/check_bad_$$fault.out 2>&1; then \
			echo "check_floorplan: the planted fault $$fault passed"; exit 1; fi; \
		grep "^check_floorplan: FAIL $$item " $(BUILD)/$$level/logs/check_bad_$$fault.out \
			|| { echo "check_floorplan: the planted fault $$fault did not fail $$item"; exit 1; }; \
	done
picture: $(RUNS)/$(LEVEL)_place.png
picture-routed: $(RUNS)/$(LEVEL)_route.png

# Placed setup, and slack after the tree and routing with the router's
# violations, unless signoff/pending lists the miss
gate: $(BUILD)/$(LEVEL)/results/3_place.odb
	tclsh flow/scripts/flow_gate.tcl $(LEVEL) place $(BUILD)/$(LEVEL)/logs
gate-routed: $(BUILD)/$(LEVEL)/results/6_final.gds
	tclsh flow/scripts/flow_gate.tcl $(LEVEL) route $(BUILD)/$(LEVEL)/logs
gate-detail: $(BUILD)/$(LEVEL)/results/5_3_fillcell.odb
	tclsh flow/scripts/flow_gate.tcl $(LEVEL) detail $(BUILD)/$(LEVEL)/logs

# Sign-off: constraints and taps on the placed layout, and the bench
early: $(BUILD)/$(LEVEL)/results/3_place.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/$(LEVEL)/results/3_place.def

bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench

# Bench with its mutants and coverage, as CI runs it
bench-mutants:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,mutants,coverage -j 6 --out $(BUILD)/signoff/$(LEVEL).bench

# Equivalence and the four-state reset check
include tools/equiv.mk
include tools/xcheck.mk

# Flat timing and clock skew across both levels, and the lookup latency
include flow/timing.mk
include tests/latency/latency.mk

# Hand-off views of both levels
include flow/handoff.mk

# Scan shift through every chain of the netlists
include tests/scan/scan.mk

# Whole sign-off, outside CI
include flow/signoff.mk

# Model checks of the crossbar protocol, from the models' own make include
-include model/murphi/murphi.mk
ifeq ($(wildcard model/murphi/murphi.mk),)
model:
	@echo "model: model/murphi/murphi.mk is missing" >&2
	@exit 1
endif

# Continuous integration: benches, then the flow of both levels, with the
# floorplan check, the slack gate and early sign-off
ci:
	$(MAKE) -j 2 ci-bench ci-flow

# Benches and mutants of both levels
ci-bench:
	$(MAKE) bench-mutants LEVEL=smr_lane
	$(MAKE) bench-mutants LEVEL=smr_top

# The lane to GDS and its views, and the top on them through detailed
# routing, each with its floorplan check and its gates at placement and
# after routing, then equivalence of both levels' last netlists. The top's
# post-route repair and GDS (about 10 minutes), the reset check, the scan
# shift and the lookup latency run in make signoff, which keeps CI near
# half an hour; the early sign-off of the placed top runs beside its
# routing.
ci-flow:
	$(MAKE) check-floorplan gate early final gate-routed LEVEL=smr_lane
	$(MAKE) check-floorplan check-floorplan-bad gate LEVEL=smr_top
	$(MAKE) -j 2 early detail-route LEVEL=smr_top
	$(MAKE) gate-detail LEVEL=smr_top
	$(MAKE) -j 2 equiv

clean:
	rm -rf $(BUILD)/smr_lane $(BUILD)/smr_top $(SRAM_DIR)

FORCE:
