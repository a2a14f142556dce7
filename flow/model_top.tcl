set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# VIEWS
source flow/view_libraries.tcl
read_liberty $::env(MODEL_TOP_LIBERTY)
source flow/view_lefs.tcl
read_lef $views/$design.lef
read_verilog $::env(MODEL_TOP_VERILOG)
link_design ${design}_top
read_sdc $::env(MODEL_TOP_SDC)

# DELAY AND SLEW AT EACH PIN
# The delay from the top's port, ahead of its driving cell, to the block's pin,
# and the slew there, of each edge at the early and late side. A clock pin's
# delay counts from its clock's edge.
set edges {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
        dict set edges [get_full_name $source] [dict create rise $rise fall $fall]
    }
}
# A full timing update first: the arrival properties read an existing graph.
puts "model_top: worst setup slack [worst_slack -max] (ps)"
set channel [open $::env(MODEL_TOP_OUTPUT) w]
set pins [get_pins -of_objects [get_cells block] -filter "direction == input"]
foreach pin $pins {
    set name [get_property $pin lib_pin_name]
    foreach side {min max} {
        foreach edge {rise fall} {
            set origin [expr {[dict exists $edges $name] ? [dict get [dict get $edges $name] $edge] : 0}]
            set arrival [get_property $pin arrival_${side}_$edge]
            set slew [get_property $pin slew_${side}_$edge]
            if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
                continue
            }
            puts $channel "pin $name $side $edge [format %.4f [expr {$arrival - $origin}]] [format %.4f $slew]"
        }
    }
}
close $channel
puts "model_top: delay and slew of [llength $pins] pins"
