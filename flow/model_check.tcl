set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set slew $::env(MODEL_CHECK_SLEW)
set load $::env(MODEL_CHECK_LOAD)

# DELIVERED NETLIST
source flow/view_lefs.tcl
source flow/view_libraries.tcl
read_verilog $views/$design.v
link_design $design

# CONSTRAINTS
# The slew at every input and the load at every output are those at which the
# models' tables are read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# The models carry no clock uncertainty, because the top adds its own to every
# check, so it is left out here too.
set_clock_uncertainty 0 [all_clocks]
read_spef $views/${design}_$corner.spef

# MEASUREMENT
source flow/model_measure.tcl
write_figures $::env(MODEL_CHECK_OUTPUT) $corner $slew $load
