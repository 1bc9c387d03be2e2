# Tool invocations; the Makefile and the flow scripts name no tool

# Synthesis: gatesyn, by tools/synth.tcl. Its SDC sandbox must be allowed to read signoff's helper.
SYNTHESIS = gatesyn tools/synth.tcl
export SIGNOFF_SDC_DIR = /opt/signoff
export SYNTH_EFFORT = medium

# Floorplan, placement and later layout stages: laypnr runs the OpenROAD scripts of flow/
LAYOUT = laypnr -exit

# Fresh timer sessions on the hand-off views: laypnr, the engine of the flow's own reports, so that the
# two agree unless a view or its SDC is wrong. TIMER=sta reads them in OpenSTA instead.
TIMER = laypnr

# Pictures: OpenROAD, from the DEF, since laypnr draws none and its .odb is its own
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Sign-off
SIGNOFF = signoff

# Four-state simulation of the project's own checks: Poppy, given -f LIST --top TOP and plusargs
export SIMULATOR = poppy sim

# Equivalence of the last layout netlist with the RTL: eqcheck, by the hook in this folder
EQUIVALENCE = tools/equivalence.sh

# GDS merge: KLayout's Python module
GDS_MERGE = $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Four-state simulation for the project's own checks (reset X check, scan shift): compile and run in one call
export SIMULATOR = poppy sim

# Layout hooks: laypnr's own post-route repair
export POST_ROUTE_HOOK = tools/post_route.tcl
