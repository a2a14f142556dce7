source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clocks.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
set drc_report $::env(FLOW_BUILD)/logs/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# The database and DEF are written ahead of extraction, which reads the DEF.
write_stage

# VIOLATIONS
set violations 0
set checked [drt::check_drc -output_file $::env(FLOW_BUILD)/logs/route_check.rpt]
set report [open $::env(FLOW_BUILD)/logs/route_check.rpt]
foreach report_line [split [read $report] \n] {
    if {[string match "violation type*" [string trim $report_line]]} {
        incr violations
    }
}
close $report
set antennas [check_antennas -report_file $::env(FLOW_BUILD)/logs/antenna.rpt]

# CONNECTIVITY
source $::env(WIRING_CHECK_TCL)
set wiring [wiring_faults]

# TIMING ON EXTRACTED WIRES
source $::env(FLOW_DIR)/routed_parasitics.tcl
load_routed_parasitics [file rootname $::env(STAGE_OUTPUT)].def [file rootname $::env(STAGE_OUTPUT)].spef
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_sram_leads
clock_figures
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set ::figures_timing 1
set ::figures_legal 1
source $::env(FLOW_DIR)/figures.tcl
puts [format "figures: %s hold_ff_ps %.1f %s router_drc %d wiring_faults %d antennas %d" \
    $line $::hold_ff $::clock_line $violations $wiring $antennas]
