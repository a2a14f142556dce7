# SYNTHESIS AND LAYOUT COMMANDS
# Included by the top Makefile. Every step that names a tool is defined here.

THREADS ?= 4

# synthesis: the script reads its settings from the environment
SYNTH_COMMAND = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# place and route: one Tcl script a stage, OpenROAD commands only
PNR_COMMAND = laypnr -exit -no_init -no_splash -threads $(THREADS)

# static timing of the delivered views, in the open OpenROAD, whose timer is the
# one that sign-off runs, so that a difference in slack comes from the views.
# One thread a session, THREADS sessions at a time.
TIMING_COMMAND = openroad -exit -no_init -no_splash -threads 1

# extraction of a routed DEF for the routed stages and the delivered SPEF, in
# the open OpenROAD, which is sign-off's extractor. The router's own extraction
# read 7.4% more capacitance on the release 1.0 layout.
export EXTRACT_COMMAND = openroad -exit -no_init -no_splash -threads 1

# picture of a DEF, in the open OpenROAD, which reads no database of the router
PICTURE_COMMAND = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# clock tree: the router's tree builder trades skew for timing unless bounded
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# connectivity of the routed wires after every routing stage: the router's own
# check, which OpenROAD lacks, in a hook that the stage scripts source
export WIRING_CHECK_TCL = tools/wiring_check.tcl
