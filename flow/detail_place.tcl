source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# ELECTRICAL REPAIR
# Buffers the long scan nets and the scan enable, and fixes slew and capacitance.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"

# LEGALIZATION
# Repair buffers inside a collar are brought beside its SRAM too.
source $::env(FLOW_DIR)/collars.tcl
collar_pull [collar_find $block] $::env(COLLAR_REACH) $::env(MACRO_HALO)
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY CONNECTIONS
# The scan cells and repair buffers came after the power grid and have no supply
# pins connected until the grid's rules are applied again.
global_connect

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
collar_report [collar_find $block] 15.0
set ::figures_timing 1
set ::figures_legal 1
source $::env(FLOW_DIR)/figures.tcl

write_stage
