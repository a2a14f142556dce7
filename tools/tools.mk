# SYNTHESIS AND LAYOUT COMMANDS
# Included by the top Makefile. Every step that names a tool is defined here.

THREADS ?= 4

# synthesis: the script reads its settings from the environment
SYNTH_COMMAND = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# place and route: one Tcl script a stage, OpenROAD commands only
PNR_COMMAND = laypnr -exit -no_init -no_splash -threads $(THREADS)

# picture of a DEF, in the open OpenROAD, which reads no database of the router
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# clock tree: the router's tree builder trades skew for timing unless bounded
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
