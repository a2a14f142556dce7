set ::mode_sdc $::env(SHIFT_SDC)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/collars.tcl

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# SHIFT HOLD
# The functional constraints take the reset inputs off hold, and in shift mode
# they are timed against scan_clk. Their paths, and any others that only shift
# mode times, are repaired here.
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# Collar cells that repair moved or resized go back beside their SRAM.
collar_pull [collar_find $block] $::env(COLLAR_REACH) $::env(MACRO_HALO)
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
puts [format "figures: shift_hold_ff_ps %.1f" [sta::worst_slack -min]]

write_stage
