# Hand-off views of both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = smr_lane smr_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 2
HANDOFF_LOGS = $(HANDOFF)/logs

# Cell libraries by corner
HANDOFF_CELLS_slow = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
HANDOFF_CELLS_typical = $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib
HANDOFF_CELLS_fast = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Macro libraries by level and corner
# The top times its lanes by their own hand-off views of the same corner.
# The SRAM has a typical view only, which serves every corner.
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_MACROS_smr_lane_$(corner) =))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_MACROS_smr_top_$(corner) = $(SRAM_LIB) $(HANDOFF)/smr_lane/smr_lane_$(corner).lib))

# Pin sides, first match wins. The scan ports of the lanes' chains (16 to
# 47) stand on the top's east edge beside their lanes.
HANDOFF_SIDES_smr_lane = east:clk,rst_n,scan_*,lane_id*,cfg_*,bcast_* west:*
HANDOFF_SIDES_smr_top = east:tile_*,scan_*[[]1[6-9][]],scan_*[[]2?[]],scan_*[[]3?[]],scan_*[[]4[0-7][]] south:*

# Pins without timing arcs in the functional views
# The functional constraints hold scan_en and scan_mode low, and the top's
# scan outputs are gated by scan_mode, so these have no arcs. The check
# finds unread inputs and tied outputs in the netlist itself.
HANDOFF_CONSTANT_smr_lane = scan_en
HANDOFF_CONSTANT_smr_top = scan_en,scan_mode,scan_out
# The top's reset pins have no hold arc, since the functional constraints
# cut hold from them into their synchronizers
HANDOFF_SETUP_ONLY_smr_lane =
HANDOFF_SETUP_ONLY_smr_top = rst_n,axi_rst_n
HANDOFF_KEEPOUT_smr_top = $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' flow/smr_top/config.mk)
HANDOFF_KEEPOUT_smr_lane = 0

# Views of one level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Session of the router on one level's routed database
# FLOW_SHIFT_PATHS stays unset, so that the functional constraints hold
# scan_en low as sign-off's functional mode does.
handoff_run = mkdir -p $(HANDOFF_LOGS) && env -u FLOW_SHIFT_PATHS HANDOFF_DESIGN=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	HANDOFF_DB=$(BUILD)/$(1)/results/6_final.odb $(3) $(PNR_CMD) flow/scripts/$(2).tcl > $(HANDOFF_LOGS)/$(4).log 2>&1 \
	&& grep "^$(2):" $(HANDOFF_LOGS)/$(4).log \
	|| { tail -20 $(HANDOFF_LOGS)/$(4).log; echo "$(2): $(4) failed, see $(HANDOFF_LOGS)/$(4).log" >&2; exit 1; }

define handoff_level
# Layout: the routed level's GDS, its abstract and netlists
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/results/6_final.gds
	@mkdir -p $$(@D)
	@echo "handoff: $(1) GDS"
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(BUILD)/$(1)/results/6_final.gds flow/scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF)/$(1)
	@echo "handoff: $(1) abstract and netlists"
	@$$(call handoff_run,$(1),handoff_layout,HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef \
		HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_POWER_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v,$(1).layout)

# Timing views: constraints without the input drivers
$(HANDOFF_LOGS)/$(1).timing.sdc: flow/sdc/$(1).func.sdc
	@mkdir -p $$(@D)
	@grep -v '^set_driving_cell' $$< > $$@

# Constraints of each mode, as applied to the routed netlist
$(HANDOFF)/$(1)/$(1).%.sdc: flow/sdc/$(1).%.sdc $(BUILD)/$(1)/results/6_final.gds \
		$(BUILD)/$(1)/results/6_final_slow.spef $(BUILD)/$(1)/results/6_final_fast.spef \
		$$(HANDOFF_MACROS_$(1)_slow) $$(HANDOFF_MACROS_$(1)_fast) flow/scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $$* constraints"
	@$$(call handoff_run,$(1),handoff_sdc,HANDOFF_MODE=$$* HANDOFF_MODE_SDC=$$< HANDOFF_OUT=$$@ \
		HANDOFF_LIBS_SLOW="$(HANDOFF_CELLS_slow) $$(HANDOFF_MACROS_$(1)_slow)" \
		HANDOFF_LIBS_FAST="$(HANDOFF_CELLS_fast) $$(HANDOFF_MACROS_$(1)_fast)" \
		HANDOFF_SPEF_SLOW=$(BUILD)/$(1)/results/6_final_slow.spef \
		HANDOFF_SPEF_FAST=$(BUILD)/$(1)/results/6_final_fast.spef,$(1).$$*.sdc)
endef

# Parasitics and timing view of one level at one corner
# Each timing view is written in a session of its own. With several corners
# loaded, a fast view gets the slow corner's delays and hides hold misses at
# the next level.
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(BUILD)/$(1)/results/6_final_$(2).spef
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) parasitics"
	@cp $$< $$@

$(HANDOFF)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/results/6_final.gds $(BUILD)/$(1)/results/6_final_$(2).spef \
		$(HANDOFF_LOGS)/$(1).timing.sdc $(HANDOFF_MACROS_$(1)_$(2)) flow/scripts/handoff_liberty.tcl
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) timing view"
	@$$(call handoff_run,$(1),handoff_liberty,HANDOFF_CORNER=$(2) \
		HANDOFF_LIBS="$(HANDOFF_CELLS_$(2)) $(HANDOFF_MACROS_$(1)_$(2))" \
		HANDOFF_SPEF=$(BUILD)/$(1)/results/6_final_$(2).spef \
		HANDOFF_SDC=$(HANDOFF_LOGS)/$(1).timing.sdc HANDOFF_OUT=$$@,$(1).$(2).lib)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# Check every view and write the manifest
handoff_check = $(PYTHON_EXE) flow/scripts/handoff_check.py --root $(1) \
	$(foreach level,$(HANDOFF_LEVELS),--level $(level) --sides "$(HANDOFF_SIDES_$(level))" \
		--constant "$(HANDOFF_CONSTANT_$(level))" --setup-only "$(HANDOFF_SETUP_ONLY_$(level))" --keepout $(HANDOFF_KEEPOUT_$(level))) \
	--corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)"

handoff: $(HANDOFF_FILES) flow/scripts/handoff_check.py
	@$(call handoff_check,$(HANDOFF))

# The check must fail on a hand-off whose fast timing view is empty: the
# copy links every other view
HANDOFF_BAD = $(BUILD)/handoff-bad
.PHONY: handoff-bad
handoff-bad: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_BAD)
	@for level in $(HANDOFF_LEVELS); do \
		mkdir -p $(HANDOFF_BAD)/$$level && \
		for file in $(HANDOFF)/$$level/*; do ln -s $(CURDIR)/$$file $(HANDOFF_BAD)/$$level/; done; \
	done
	@rm $(HANDOFF_BAD)/smr_lane/smr_lane_fast.lib && touch $(HANDOFF_BAD)/smr_lane/smr_lane_fast.lib
	@if $(call handoff_check,$(HANDOFF_BAD)) > $(HANDOFF_BAD)/check.log 2>&1; then \
		cat $(HANDOFF_BAD)/check.log; echo "handoff-bad: the empty view passed"; exit 1; fi
	@grep "FAIL" $(HANDOFF_BAD)/check.log
	@test ! -e $(HANDOFF_BAD)/manifest.txt || { echo "handoff-bad: a manifest was written"; exit 1; }
	@echo "handoff-bad: the check failed on the empty view, as it must"

# Figures of the integration notes, from a checked hand-off and the runs
# that made it (HANDOFF_RUN for the top, HANDOFF_LANE_RUN for the lane)
HANDOFF_FIGURES = doc/integration_figures.rst
.PHONY: handoff-table
handoff-table: handoff
	@test -n "$(HANDOFF_RUN)" -a -n "$(HANDOFF_LANE_RUN)" \
		|| { echo "handoff-table: give HANDOFF_RUN and HANDOFF_LANE_RUN" >&2; exit 1; }
	@$(PYTHON_EXE) flow/scripts/handoff_table.py --root $(HANDOFF) --run $(HANDOFF_RUN) --lane-run $(HANDOFF_LANE_RUN) \
		--keepout $(HANDOFF_KEEPOUT_smr_top) --corners "$(HANDOFF_CORNERS)" > $(HANDOFF_FIGURES).new
	@mv $(HANDOFF_FIGURES).new $(HANDOFF_FIGURES)
	@echo "handoff-table: wrote $(HANDOFF_FIGURES)"
