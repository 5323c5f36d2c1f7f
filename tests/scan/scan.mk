# Scan shift check

# Netlists under check: the routed ones
SCAN_RESULTS = $(or $(BUILD),build)
SCAN_LANE_NETLIST ?= $(SCAN_RESULTS)/smr_lane/results/6_final.v
SCAN_TOP_NETLIST ?= $(SCAN_RESULTS)/smr_top/results/6_final.v
SCAN_BUILD ?= $(SCAN_RESULTS)/scan
SCAN_TIMEOUT ?= 600

# Simulator run script, and the netlist writer for a level that has only
# a database
SCAN_ENV = SCAN_SIM=tools/scan_sim.sh SIM_CMD="$(SIM_CMD)" SCAN_PNR="$(PNR_CMD)" SCAN_TIMEOUT=$(SCAN_TIMEOUT)

.PHONY: scan-flush scan-flush-lane scan-flush-top scan-flush-bad scan-trace-gate
scan-flush: scan-trace-gate scan-flush-lane scan-flush-top

# The tracer's rule for the scan-out gates, on a good and a bad netlist
scan-trace-gate:
	tests/scan/trace_gate_check.sh $(SCAN_BUILD)/trace_gate

scan-flush-lane:
	$(SCAN_ENV) tests/scan/scan_flush.sh $(SCAN_BUILD)/smr_lane smr_lane $(SCAN_LANE_NETLIST)

# The top with the lane netlist in its four lane instances
scan-flush-top:
	$(SCAN_ENV) tests/scan/scan_flush.sh $(SCAN_BUILD)/smr_top smr_top $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST)

# Faults put into the lane netlist, each of which must fail
scan-flush-bad:
	$(SCAN_ENV) tests/scan/scan_flush_bad.sh $(SCAN_BUILD)/bad $(SCAN_LANE_NETLIST)
