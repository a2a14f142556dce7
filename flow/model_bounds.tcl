set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# DELIVERED NETLIST
source flow/view_lefs.tcl
source flow/view_libraries.tcl
read_verilog $views/$design.v
link_design $design

# CONSTRAINTS
# As the model's session holds them when it times the driven ports: no clock
# uncertainty, the output load of the models and the delivered SDC's driving
# cells.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_load $::env(MODEL_LOAD) [all_outputs]
set_clock_uncertainty 0 [all_clocks]
read_spef $views/${design}_$corner.spef
source $::env(MODEL_DRIVES)

# BOUNDS AT EACH PORT
source flow/model_measure.tcl
puts "model_bounds: worst setup slack [worst_slack -max], hold [worst_slack -min] (ps)"
write_port_bounds $::env(MODEL_BOUNDS_OUTPUT)
