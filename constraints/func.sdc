source [file join [file dirname [info script]] common.sdc]

# CLOCKS
create_clock -name core_clk -period 833.3 [get_ports core_clk]

# The divider's gate passes one high phase of the root clock in every second cycle: a 25% duty pulse that rises
# with core edge 1, falls with edge 2 and rises again with edge 5.
create_generated_clock -name cfg_clk -source $cfg_gate_clock -master_clock core_clk -edges {1 2 5} $cfg_gate_output

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test pins low, so the switch selects core_clk and the scan muxes take functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only the scan flops' test inputs, which scan_en deselects, so their value is of no concern.
set_case_analysis 0 [get_ports scan_in*]

# test_mode keeps the switch's scan side closed, with its stages and latch cleared, so scan_clk clocks only those
# and never reaches the root. Before mapping (synthesis reads the RTL) the stages are no library cells yet, and
# scan_clk is cut at its port instead.
set unmapped_stages 0
foreach stage $switch_scan_stages {
    if {[get_lib_cells -quiet -of_objects $stage] eq ""} {
        incr unmapped_stages
    }
}
if {$unmapped_stages == 0} {
    hold_switch_side $switch_scan_stages
} else {
    set_disable_timing [get_ports scan_clk]
}

# CORE_CLK PORTS
source /opt/signoff/sdc.tcl
set core_inputs [get_ports -filter "direction == input" {mesh_* cfg_clk_phase}]
set core_outputs [get_ports -filter "direction == output" mesh_*]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 330 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 330 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports -filter "direction == input" {cfg_aw* cfg_w* cfg_bready cfg_ar* cfg_rready}]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set cfg_edge [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_edge -max 830 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 830 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# RESETS
# Both reset pins are asynchronous and reach only reset synchronizers (core_rst_n also the switch's stages), so
# the path to the first stage is bounded and has no hold check. 400 ps, about half a cycle, leaves the first stage
# most of a cycle to settle. Both are referenced to core_clk: cfg_clk is generated behind the clock switch, and
# its source latency would count into the input's arrival.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n cfg_rst_n}]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}] 400
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
