# Unknown-output check after reset

XCHECK_TOP_NETLIST = build/smr_top/synth/synth.v
XCHECK_LANE_NETLIST = build/smr_lane/synth/synth.v

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	tools/xcheck.sh rtl

# Check the netlists that the flow left, without rebuilding them
xcheck-netlist:
	tools/xcheck.sh netlist $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST)
