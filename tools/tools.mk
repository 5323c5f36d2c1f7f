# Tool commands

# Synthesis: gatesyn runs tools/synth.tcl on the SYNTH_* variables
SYNTH_CMD = gatesyn tools/synth.tcl

# Place and route: laypnr runs the flow's scripts and the project's own
PNR = /usr/local/bin/laypnr
PNR_CMD = $(PNR) -exit -no_splash
export OPENROAD_EXE = $(PNR)

# Pictures: OpenROAD, which cannot read laypnr's databases, reads DEF
VIEWER_CMD = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

# Simulation and equivalence
SIM_CMD = poppy sim
EQUIV_CMD = eqcheck
