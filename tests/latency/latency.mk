# Lookup latency of the shadow banks, in the RTL and in the netlists

ifndef PNR_CMD
include tools/tools.mk
endif

LATENCY_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
LATENCY_LIMIT = 7
LATENCY_THREADS = 3
LATENCY_BUILD = build/latency

# Netlists of the routed levels, or with LATENCY_STAGE=3_place the placed ones
LATENCY_STAGE = 6_final
LATENCY_TOP_NETLIST = $(LATENCY_BUILD)/smr_top_$(LATENCY_STAGE).v
LATENCY_LANE_NETLIST = $(LATENCY_BUILD)/smr_lane_$(LATENCY_STAGE).v
LATENCY_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef build/smr_lane/views/smr_lane.lef

# Bench sources, from a changed copy of rtl/ when LATENCY_RTL_DIR names one
LATENCY_RTL_DIR = rtl
LATENCY_RTL_FILES = $(LATENCY_RTL_DIR)/smr_pkg.sv \
	$(filter-out $(LATENCY_RTL_DIR)/smr_pkg.sv,$(sort $(wildcard $(LATENCY_RTL_DIR)/*.sv))) \
	$(sort $(wildcard tb/cells/*.sv tb/models/*.sv)) tests/latency/latency_tb.sv
LATENCY_SIM_DIR = $(LATENCY_BUILD)/bench-$(subst /,-,$(LATENCY_RTL_DIR))
LATENCY_LOGS = verilator=$(LATENCY_SIM_DIR)/verilator.log simulator=$(LATENCY_SIM_DIR)/simulator.log

LATENCY_TRACE = python3 tests/latency/netlist_stages.py --top $(LATENCY_TOP_NETLIST) --lane $(LATENCY_LANE_NETLIST) \
	$(addprefix --lef ,$(LATENCY_LEFS)) --limit $(LATENCY_LIMIT)

.PHONY: latency latency-rtl latency-netlist latency-bad latency-force

# Both benches and both netlists, checked against the limit and each other
latency: latency-rtl $(LATENCY_TOP_NETLIST) $(LATENCY_LANE_NETLIST)
	@echo "latency: netlists $(LATENCY_TOP_NETLIST) and $(LATENCY_LANE_NETLIST)"
	@$(LATENCY_TRACE) $(addprefix --rtl ,$(LATENCY_LOGS)) --log $(LATENCY_BUILD)/latency.log

latency-netlist: $(LATENCY_TOP_NETLIST) $(LATENCY_LANE_NETLIST)
	@$(LATENCY_TRACE) --log $(LATENCY_BUILD)/netlist.log

# Bench runs leave their logs and verdicts for the netlist step, which
# fails on a bench that did not pass
latency-rtl: $(LATENCY_SIM_DIR)/obj/latency_tb
	@echo "latency: bench in Verilator, log in $(LATENCY_SIM_DIR)/verilator.log"
	@$< +verilator+rand+reset+2 +verilator+seed+1 > $(LATENCY_SIM_DIR)/verilator.log 2>&1; \
	echo "latency: exit status $$?" >> $(LATENCY_SIM_DIR)/verilator.log
	@grep "^latency: \(PASS\|FAIL\|ERROR\|exit\)" $(LATENCY_SIM_DIR)/verilator.log | head -20
	@echo "latency: bench in the simulator, log in $(LATENCY_SIM_DIR)/simulator.log"
	@taskset -c 0-$$(( $(LATENCY_THREADS) - 1 )) $(SIM_CMD) -f $(LATENCY_SIM_DIR)/files.f --top latency_tb \
		> $(LATENCY_SIM_DIR)/simulator.log 2>&1; \
	echo "latency: exit status $$?" >> $(LATENCY_SIM_DIR)/simulator.log
	@grep "^latency: \(PASS\|FAIL\|ERROR\|exit\)" $(LATENCY_SIM_DIR)/simulator.log | head -20

$(LATENCY_SIM_DIR)/files.f: $(LATENCY_RTL_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(LATENCY_RTL_FILES) > $@

$(LATENCY_SIM_DIR)/obj/latency_tb: $(LATENCY_SIM_DIR)/files.f
	@echo "latency: building the bench in Verilator"
	@verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
		-j $(LATENCY_THREADS) --top-module latency_tb -Mdir $(@D) -o latency_tb -f $< \
		> $(LATENCY_SIM_DIR)/build.log 2>&1 || { tail -20 $(LATENCY_SIM_DIR)/build.log; exit 1; }

# Copy a level's own Verilog when it is as new as its database, else write
# one from a copy of the database. The flow's results are only read here,
# never rebuilt, so the check runs on whatever the flow left.
$(LATENCY_BUILD)/%_$(LATENCY_STAGE).v: latency-force
	@mkdir -p $(@D)
	@results=build/$*/results/$(LATENCY_STAGE); \
	if [ ! -f $$results.odb ]; then \
		echo "latency: FAIL, no $$results.odb; run the flow of $* first"; exit 1; \
	elif [ -f $@ ] && [ ! $$results.odb -nt $@ ] && [ ! $$results.v -nt $@ ]; then \
		true; \
	elif [ -f $$results.v ] && [ ! $$results.odb -nt $$results.v ]; then \
		echo "latency: copying $$results.v"; \
		cp $$results.v $@; \
	else \
		echo "latency: writing $@ from $$results.odb"; \
		cp $$results.odb $(LATENCY_BUILD)/$*_$(LATENCY_STAGE).odb && \
		LATENCY_DB=$(LATENCY_BUILD)/$*_$(LATENCY_STAGE).odb LATENCY_VERILOG=$@ \
		$(PNR_CMD) tests/latency/write_netlist.tcl > $(LATENCY_BUILD)/$*_$(LATENCY_STAGE).log 2>&1 \
		|| { tail -20 $(LATENCY_BUILD)/$*_$(LATENCY_STAGE).log; rm -f $@; exit 1; }; \
	fi

latency-force:

# Bad inputs, each of which must fail: an extra register stage in one
# bank's read data, a bank whose address pins are left open, and a bank
# whose read data comes one cycle late in the RTL
LATENCY_BAD = $(LATENCY_BUILD)/bad
LATENCY_KEEP = LATENCY_LANE_NETLIST=$(LATENCY_LANE_NETLIST) LATENCY_BUILD=$(LATENCY_BAD)

latency-bad: $(LATENCY_TOP_NETLIST) $(LATENCY_LANE_NETLIST)
	@mkdir -p $(LATENCY_BAD)
	@python3 tests/latency/bad_inputs.py extra-stage $(LATENCY_TOP_NETLIST) $(LATENCY_BAD)/extra_stage.v
	@if $(LATENCY_MAKE) latency-netlist LATENCY_TOP_NETLIST=$(LATENCY_BAD)/extra_stage.v $(LATENCY_KEEP) \
		> $(LATENCY_BAD)/extra_stage.out 2>&1; then \
		echo "latency: FAIL, the extra stage went unnoticed"; exit 1; fi
	@grep "ERROR\|FAIL\|lane 0, bank 5" $(LATENCY_BAD)/extra_stage.out | head -8
	@python3 tests/latency/bad_inputs.py open-bank $(LATENCY_TOP_NETLIST) $(LATENCY_BAD)/open_bank.v
	@if $(LATENCY_MAKE) latency-netlist LATENCY_TOP_NETLIST=$(LATENCY_BAD)/open_bank.v $(LATENCY_KEEP) \
		> $(LATENCY_BAD)/open_bank.out 2>&1; then \
		echo "latency: FAIL, the open bank went unnoticed"; exit 1; fi
	@grep "ERROR\|FAIL" $(LATENCY_BAD)/open_bank.out | head -4
	@python3 tests/latency/bad_inputs.py late-bank rtl $(LATENCY_BAD)/rtl
	@if $(LATENCY_MAKE) latency LATENCY_RTL_DIR=$(LATENCY_BAD)/rtl LATENCY_TOP_NETLIST=$(LATENCY_TOP_NETLIST) \
		$(LATENCY_KEEP) > $(LATENCY_BAD)/late_bank.out 2>&1; then \
		echo "latency: FAIL, the late bank went unnoticed"; exit 1; fi
	@grep "ERROR \(verilator\|simulator\)\|FAIL" $(LATENCY_BAD)/late_bank.out | head -12
	@echo "latency: every bad input failed"
