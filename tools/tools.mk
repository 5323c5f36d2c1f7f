# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl on the SYNTH_* variables
SYNTH_CMD = gatesyn tools/synth.tcl

# Place and route: laypnr runs the flow's scripts and the project's own
PNR = /usr/local/bin/laypnr
PNR_CMD = $(PNR) -exit -no_splash
export OPENROAD_EXE = $(PNR)

# Pictures: OpenROAD, which cannot read laypnr's databases, reads DEF
VIEWER_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
# Extraction as sign-off runs it: OpenROAD on the routed DEF
# (flow/scripts/rcx_parasitics.tcl)
export RCX_CMD = openroad

# Simulation and equivalence
SIM_CMD = poppy sim
EQUIV_CMD = eqcheck

# Clock tree of the top: laypnr's tree builder, bounded in skew and in slew
# at the register pins (slow corner, ns). Unbounded, it spent skew on timing:
# the top's whole sign-off run of r12 found 1.39 ns of skew, a port register
# 0.64 ns off the mean (limit 0.5) and 163 ps of clock slew at the typical
# corner (limit 150). It aims at 4/5 of the slew given.
CTS_ARGS_smr_top = -max_skew 0.4 -max_sink_slew 0.2

# Clock tree of the lane: most of its flops sit behind the FIFO's clock
# gates, and unbounded the tree clocked the FIFO's head register 1.7 ns
# after the setup registers it feeds (-0.52 ns on the routed lane of the
# rate RTL). Its slew at register pins is bounded as at the top, since
# sign-off of r24 found 175 ps at the typical corner (limit 150).
CTS_ARGS_smr_lane = -max_skew 0.3 -max_sink_slew 0.2

# Top level: open rings of wire after detailed routing
# (tools/post_detail_route.tcl, named by the top's flow configuration), and
# the post-route repair (tools/routed_repair.tcl), whose estimates take the
# extraction rules through tools/pnr_rc.tcl. The Makefile takes these into
# its content stamps.
TOOLS_ROUTE_HOOKS = tools/post_detail_route.tcl
TOOLS_ECO = tools/routed_repair.tcl
TOOLS_ECO_INPUTS = tools/pnr_rc.tcl
