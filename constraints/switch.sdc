source [file join [file dirname [info script]] common.sdc]

# CLOCKS
# Both clocks run and neither side of the clock switch is held, so that the wires between its sides are timed.
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SWITCH CROSSING
# Each side's first stage samples the other side's stages and enable latch, and test_mode, with no relation to its
# own clock. 400 ps, about half a core period with clock latency ignored as for the reset pins, leaves that stage
# most of a period of its own clock to settle before the second stage takes it. The crossing has no hold check.
proc stage_inputs {stages} {
    return [get_pins -of_objects $stages -filter "direction == input && lib_pin_name == D"]
}
set switch_core_inputs [stage_inputs $switch_core_stages]
set switch_scan_inputs [stage_inputs $switch_scan_stages]
set_input_delay 0 -clock core_clk [get_ports test_mode]
foreach {from to} [list $switch_core_stages $switch_scan_inputs $switch_scan_stages $switch_core_inputs \
                       [get_ports test_mode] [concat $switch_core_inputs $switch_scan_inputs]] {
    set_max_delay -ignore_clock_latency -from $from -to $to 400
    set_false_path -hold -from $from -to $to
}
