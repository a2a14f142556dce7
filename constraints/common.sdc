# CLOCK STRUCTURE
# The pins below are found from the ports, so that the SDC holds before and after the clock tree and scan.

set phase_register [get_cells -of_objects [get_fanout -from [get_ports cfg_clk_phase] -endpoints_only -flat]]
set phase_output [get_pins -of_objects $phase_register -filter "direction == output"]
set cfg_gate [get_cells -of_objects [get_fanout -from $phase_output -endpoints_only -flat]]
set cfg_gate_clock [get_pins -of_objects $cfg_gate -filter "direction == input && name == CLK"]
set cfg_gate_output [get_pins -of_objects $cfg_gate -filter "direction == output"]

# The registers that a clock port clocks directly, through buffers and inverters only. For core_clk these are the
# clock switch's two enable stages of that side, for scan_clk the two stages and the enable latch of the scan side.
# Each side's stages and latch hold 0 while it is closed.
proc clocked_from {port} {
    set registers {}
    set nets [get_nets $port]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock]} {
                lappend registers $cell
            } elseif {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $registers
}

# Holds a side of the switch closed: its stages and latch at 0, as seen at their Q or QN outputs.
proc hold_switch_side {stages} {
    foreach pin [get_pins -of_objects $stages -filter "direction == output"] {
        # A cleared stage reads 1 at QN
        set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}] $pin
    }
}

set switch_core_stages [clocked_from core_clk]
set switch_scan_stages [clocked_from scan_clk]
if {[llength $switch_core_stages] != 2 || [llength $switch_scan_stages] != 3} {
    error "the clock switch was not found: core_clk should clock two enable stages, and scan_clk two stages and a latch"
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
