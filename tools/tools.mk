# Tool invocations; the Makefile and the flow scripts name no tool

# Synthesis: gatesyn, by tools/synth.tcl. Its SDC sandbox must be allowed to read signoff's helper.
SYNTHESIS = gatesyn tools/synth.tcl
export SIGNOFF_SDC_DIR = /opt/signoff
export SYNTH_EFFORT = medium

# Floorplan, placement and later layout stages: laypnr runs the OpenROAD scripts of flow/
LAYOUT = laypnr -exit

# Pictures: OpenROAD, from the DEF, since laypnr draws none and its .odb is its own
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Sign-off
SIGNOFF = signoff
