source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/collars.tcl
source $::env(FLOW_DIR)/clocks.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# GLOBAL ROUTE
global_route -congestion_report_file $::env(FLOW_BUILD)/logs/congestion.rpt -verbose
estimate_parasitics -global_routing
report_sram_leads

# REPAIR
# As after the tree: a capped setup repair in functional mode, then hold at
# both corners with the shift paths timed. Moved and new cells are routed
# again incrementally.
global_route -start_incremental
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
repair_design
repair_timing -setup -max_passes $::env(GRT_SETUP_PASSES) -skip_last_gasp
read_sdc $::env(ROUTE_SDC)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# Collar cells that repair moved or resized go back beside their SRAM.
collar_pull [collar_find $block] $::env(COLLAR_REACH) $::env(MACRO_HALO)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/logs/congestion_repair.rpt

# TIMING
estimate_parasitics -global_routing
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_sram_leads
clock_figures
set antennas [check_antennas -report_file $::env(FLOW_BUILD)/logs/antenna_global.rpt]
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1
set ::figures_timing 1
set ::figures_legal 1
source $::env(FLOW_DIR)/figures.tcl
puts [format "figures: %s hold_ff_ps %.1f %s antennas %d" $line $::hold_ff $::clock_line $antennas]

write_stage
