source [file join [file dirname [info script]] common.sdc]

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Test mode selects scan_clk as the root clock, opens the divider's gate and holds the resets off. scan_en stays
# free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# The switch's core-side stages were cleared on entry to test mode and test_mode holds their input low, so they
# keep the core clock off the root. core_clk then reaches no other register and is timed as stopped.
set_case_analysis 0 [get_ports core_clk]
hold_switch_side $switch_core_stages

# SCAN_CLK PORTS
# Every port but the stopped core_clk is budgeted against scan_clk.
source /opt/signoff/sdc.tcl
set scan_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "core_clk"} {
        lappend scan_inputs $port
    }
}
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 5000 $scan_inputs
set_input_delay {*}$scan_edge -min 0 $scan_inputs
set_output_delay {*}$scan_edge -max 5000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
