source $::env(FLOW_DIR)/corners.tcl

# FILL
# Every row gap gets a filler, and the supply pins of the new cells join the grid.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL VIEWS
# The netlist leaves out the fillers and taps, which have no logic.
write_stage
write_verilog -remove_cells [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] [file rootname $::env(STAGE_OUTPUT)].v

set ::figures_legal 1
source $::env(FLOW_DIR)/figures.tcl

# CONNECTIVITY
source $::env(WIRING_CHECK_TCL)
puts "figures: $line wiring_faults [wiring_faults]"
