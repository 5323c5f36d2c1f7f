# Whole sign-off run

SIGNOFF_CMD ?= signoff
SIGNOFF_CORES ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_STEPS = $(SIGNOFF_DIR)/steps
SIGNOFF_STEP = scripts/signoff_step.sh $(SIGNOFF_STEPS)
SIGNOFF_VERDICT = python3 scripts/signoff_verdicts.py
SIGNOFF_VERDICTS = $(SIGNOFF_DIR)/verdicts.txt

# Steps call make through this copy, not through $(MAKE) itself, so that
# make -n signoff prints each step's command without running the step
SIGNOFF_MAKE := $(MAKE) --no-print-directory

# Lane clock arrival budgets in ns, derived in the flow guide's section on
# clock arrival across the levels
SIGNOFF_SKEW_BUDGET_slow = 0.15
SIGNOFF_SKEW_BUDGET_fast = 0.07
SIGNOFF_SKEW_FILES = $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(FLAT_STAGE)_$(corner).skew.txt)
SIGNOFF_MODES = $(foreach sdc,$(FLAT_SDC),$(word 2,$(subst ., ,$(notdir $(sdc)))))

.PHONY: signoff signoff-layout signoff-runs signoff-checks signoff-verdicts signoff-verdicts-bad

# Stages in order. A failed step does not stop the run, and the verdicts
# come last.
signoff:
	rm -rf $(SIGNOFF_STEPS)
	-$(MAKE) --no-print-directory signoff-layout
	-$(MAKE) --no-print-directory signoff-runs
	-$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory signoff-verdicts

# Build both levels to GDS, then extract (corners side by side) and time
# them together. Old timing results are removed first, so that a failed run
# leaves none.
signoff-layout:
	@$(SIGNOFF_STEP) layout_smr_lane "" $(SIGNOFF_MAKE) final LEVEL=smr_lane
	@$(SIGNOFF_STEP) layout_smr_top layout_smr_lane $(SIGNOFF_MAKE) final LEVEL=smr_top
	@$(SIGNOFF_STEP) extract layout_smr_lane,layout_smr_top $(SIGNOFF_MAKE) -j 3 extract
	@rm -f $(FLAT_SUMMARY) $(SIGNOFF_SKEW_FILES)
	@$(SIGNOFF_STEP) flat_timing extract $(SIGNOFF_MAKE) flat-timing
	@$(SIGNOFF_STEP) clock_skew extract $(SIGNOFF_MAKE) clock-skew

# Run the sign-off command on one level at a time, since one run of the
# top can take most of the machine's memory
signoff-runs:
	@$(SIGNOFF_STEP) signoff_smr_lane layout_smr_lane \
		$(SIGNOFF_CMD) run signoff/smr_lane.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/smr_lane $(SIGNOFF_FLAGS)
	@$(SIGNOFF_STEP) signoff_smr_top layout_smr_top \
		$(SIGNOFF_CMD) run signoff/smr_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/smr_top $(SIGNOFF_FLAGS)

# Run the project's own checks. The floorplan check runs again on each
# sign-off, and -o keeps make from placing a level again for it.
signoff-checks:
	@rm -f $(BUILD)/smr_lane/checked.stamp $(BUILD)/smr_top/checked.stamp
	@$(SIGNOFF_STEP) floorplan_smr_lane "" \
		$(SIGNOFF_MAKE) check-floorplan LEVEL=smr_lane -o $(BUILD)/smr_lane/results/3_place.odb
	@$(SIGNOFF_STEP) floorplan_smr_top "" \
		$(SIGNOFF_MAKE) check-floorplan LEVEL=smr_top -o $(BUILD)/smr_top/results/3_place.odb
	@$(SIGNOFF_STEP) latency layout_smr_lane,layout_smr_top $(SIGNOFF_MAKE) latency
	@$(SIGNOFF_STEP) scan_flush layout_smr_lane,layout_smr_top $(SIGNOFF_MAKE) scan-flush
	@$(SIGNOFF_STEP) xcheck "" $(SIGNOFF_MAKE) xcheck
	@$(SIGNOFF_STEP) equiv layout_smr_lane,layout_smr_top $(SIGNOFF_MAKE) equiv

# One verdict line, and a mark for a line that is not a pass
signoff_verdict = $(SIGNOFF_VERDICT) $(1) >> $(SIGNOFF_VERDICTS) || echo failed >> $(SIGNOFF_VERDICTS).failed

# Collect one line per level and check from the logs and results, and fail
# on any line that is not a pass
signoff-verdicts:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_VERDICTS) $(SIGNOFF_VERDICTS).failed
	@$(call signoff_verdict,step "smr_lane layout" $(SIGNOFF_STEPS)/layout_smr_lane.status)
	@$(call signoff_verdict,step "smr_top layout" $(SIGNOFF_STEPS)/layout_smr_top.status)
	@$(call signoff_verdict,step extraction $(SIGNOFF_STEPS)/extract.status)
	@$(call signoff_verdict,signoff smr_lane $(SIGNOFF_STEPS)/signoff_smr_lane.log $(SIGNOFF_STEPS)/signoff_smr_lane.status)
	@$(call signoff_verdict,signoff smr_top $(SIGNOFF_STEPS)/signoff_smr_top.log $(SIGNOFF_STEPS)/signoff_smr_top.status)
	@$(call signoff_verdict,floorplan smr_lane $(SIGNOFF_STEPS)/floorplan_smr_lane.log $(SIGNOFF_STEPS)/floorplan_smr_lane.status)
	@$(call signoff_verdict,floorplan smr_top $(SIGNOFF_STEPS)/floorplan_smr_top.log $(SIGNOFF_STEPS)/floorplan_smr_top.status)
	@$(call signoff_verdict,flat-timing $(FLAT_SUMMARY) --modes "$(SIGNOFF_MODES)" --corners "$(FLAT_CORNERS)")
	@$(call signoff_verdict,clock-skew $(SIGNOFF_SKEW_FILES) --modes "$(SIGNOFF_MODES)" \
		$(foreach corner,$(FLAT_CORNERS),--budget $(corner)=$(SIGNOFF_SKEW_BUDGET_$(corner))))
	@$(call signoff_verdict,step "lookup latency" $(SIGNOFF_STEPS)/latency.status)
	@$(call signoff_verdict,step "scan flush" $(SIGNOFF_STEPS)/scan_flush.status)
	@$(call signoff_verdict,step "reset check" $(SIGNOFF_STEPS)/xcheck.status)
	@$(call signoff_verdict,step equivalence $(SIGNOFF_STEPS)/equiv.status)
	@echo
	@cat $(SIGNOFF_VERDICTS)
	@if [ -s $(SIGNOFF_VERDICTS).failed ]; then \
		echo "signoff: $$(wc -l < $(SIGNOFF_VERDICTS).failed) lines are not a pass, so the design is not signed off"; exit 1; fi
	@echo "signoff: every line passes"

# Bad inputs of the verdicts, each of which must fail, after the clean
# cases pass: a negative slack, a slack that rounds to -0.000, a lane over
# its budget, a summary and a skew result cut short, a sign-off log without
# its verdict, and a floorplan check whose miss is listed as pending
SIGNOFF_CASES = tests/cases/signoff
SIGNOFF_BAD = $(SIGNOFF_DIR)/bad
signoff_bad_run = $(SIGNOFF_VERDICT) $(2) > $(SIGNOFF_BAD)/$(1).out 2> $(SIGNOFF_BAD)/$(1).err
signoff_must_pass = $(call signoff_bad_run,$(1),$(2)) \
	|| { echo "signoff-verdicts-bad: the clean $(1) failed: $$(cat $(SIGNOFF_BAD)/$(1).out)"; exit 1; }; \
	echo "signoff-verdicts-bad: clean $(1): $$(cat $(SIGNOFF_BAD)/$(1).out)"
signoff_must_fail = if $(call signoff_bad_run,$(1),$(2)); then \
	echo "signoff-verdicts-bad: $(1) passed: $$(cat $(SIGNOFF_BAD)/$(1).out)"; exit 1; fi; \
	grep -q '^signoff: .* \(FAIL\|OPEN\) ' $(SIGNOFF_BAD)/$(1).out && grep -qF -- '$(3)' $(SIGNOFF_BAD)/$(1).out \
	|| { echo "signoff-verdicts-bad: $(1) did not fail on '$(3)'"; cat $(SIGNOFF_BAD)/$(1).out $(SIGNOFF_BAD)/$(1).err; exit 1; }; \
	echo "signoff-verdicts-bad: $(1): $$(cat $(SIGNOFF_BAD)/$(1).out)"
SIGNOFF_CLEAN_SKEW = $(SIGNOFF_CASES)/slow.skew.txt $(SIGNOFF_CASES)/fast.skew.txt
SIGNOFF_CASE_BUDGETS = --budget slow=$(SIGNOFF_SKEW_BUDGET_slow) --budget fast=$(SIGNOFF_SKEW_BUDGET_fast)

signoff-verdicts-bad:
	@rm -rf $(SIGNOFF_BAD)
	@mkdir -p $(SIGNOFF_BAD)
	@echo 0 > $(SIGNOFF_BAD)/passed.status

	@$(call signoff_must_pass,flat_summary,flat-timing $(SIGNOFF_CASES)/flat_summary.rst)
	@$(call signoff_must_pass,skew,clock-skew $(SIGNOFF_CLEAN_SKEW) $(SIGNOFF_CASE_BUDGETS))
	@$(call signoff_must_pass,signoff_log,signoff smr_lane $(SIGNOFF_CASES)/signoff.log $(SIGNOFF_BAD)/passed.status)
	@$(call signoff_must_pass,floorplan_log,floorplan smr_lane $(SIGNOFF_CASES)/floorplan.log $(SIGNOFF_BAD)/passed.status)

	@sed 's/^     - 0\.023$$/     - -0.012/' $(SIGNOFF_CASES)/flat_summary.rst > $(SIGNOFF_BAD)/negative_slack.rst
	@$(call signoff_must_fail,negative_slack,flat-timing $(SIGNOFF_BAD)/negative_slack.rst,hold -0.012 ns func fast)
	@sed 's/^     - 0\.017$$/     - -0.000/' $(SIGNOFF_CASES)/flat_summary.rst > $(SIGNOFF_BAD)/rounded_slack.rst
	@$(call signoff_must_fail,rounded_slack,flat-timing $(SIGNOFF_BAD)/rounded_slack.rst,hold -0.000 ns shift fast)
	@head -n 45 $(SIGNOFF_CASES)/flat_summary.rst > $(SIGNOFF_BAD)/cut_summary.rst
	@$(call signoff_must_fail,cut_summary,flat-timing $(SIGNOFF_BAD)/cut_summary.rst,row func fast has 6 cells)

	@sed '0,/mean -0\.131 ns/s//mean -0.163 ns/' $(SIGNOFF_CASES)/slow.skew.txt > $(SIGNOFF_BAD)/over_budget.skew.txt
	@$(call signoff_must_fail,over_budget,clock-skew $(SIGNOFF_BAD)/over_budget.skew.txt $(SIGNOFF_CASES)/fast.skew.txt $(SIGNOFF_CASE_BUDGETS),slow u_lane2 -0.163 ns against 0.15)
	@head -n 20 $(SIGNOFF_CASES)/slow.skew.txt > $(SIGNOFF_BAD)/cut.skew.txt
	@$(call signoff_must_fail,cut_skew,clock-skew $(SIGNOFF_BAD)/cut.skew.txt $(SIGNOFF_CASES)/fast.skew.txt $(SIGNOFF_CASE_BUDGETS),cut short)

	@sed '$$d' $(SIGNOFF_CASES)/signoff.log > $(SIGNOFF_BAD)/no_verdict.log
	@$(call signoff_must_fail,no_verdict,signoff smr_lane $(SIGNOFF_BAD)/no_verdict.log $(SIGNOFF_BAD)/passed.status,no verdict)
	@sed -e 's/PASS utilization \(.*\))$$/FAIL utilization \1) (key floorplan_utilization_smr_lane, listed in signoff\/pending)/' \
		-e 's/6 passed, 0 failed and listed/5 passed, 1 failed and listed/' $(SIGNOFF_CASES)/floorplan.log > $(SIGNOFF_BAD)/listed_miss.log
	@$(call signoff_must_fail,listed_miss,floorplan smr_lane $(SIGNOFF_BAD)/listed_miss.log $(SIGNOFF_BAD)/passed.status,OPEN 1 failed and listed)
	@echo "signoff-verdicts-bad: every bad input failed"
