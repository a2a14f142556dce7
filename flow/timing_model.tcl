set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

source flow/view_libraries.tcl

# DESIGN
read_db $::env(VIEWS_INPUT)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PARASITICS
# The corner's session of views.tcl extracted them from the same database.
read_spef $views/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
