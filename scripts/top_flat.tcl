# Flat timing of the delivered netlist and SPEF under one mode's delivered SDC, at one corner: the clock arrival at
# each reference register of the port delays, and the worst setup and hold slack of every port. The top-level check
# (scripts/top_check.py) compares the top's view through the timing models with these figures.
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set output $::env(TOP_FLAT_OUTPUT)

source flow/view_libraries.tcl
source flow/view_lefs.tcl
read_verilog $views/$design.v
link_design $design
read_sdc $::env(TOP_SDC)
read_spef $views/${design}_$corner.spef

proc ps {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# The worst path of a kind, or nothing
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        if {![$end is_unconstrained]} {
            return $end
        }
    }
    return ""
}

# A full timing update first: the arrival properties read an existing graph.
puts "top_flat: worst setup slack [worst_slack -max], hold [worst_slack -min] (ps)"

set channel [open $output w]

# REFERENCE REGISTERS
# The clock arrival at each reference register, late and early, as the port delays count it: the arrival at the
# start of the worst path from an input that counts from it, less the input's delay. TOP_REFERENCE_PORTS holds
# entries of reference pin, port, -max delay and -min delay. Up to three timed inputs give each pin's figure, and
# top_check.py requires them to agree.
set taken {}
foreach entry [split $::env(TOP_REFERENCE_PORTS) ";"] {
    lassign [split $entry "|"] reference name delay_max delay_min
    if {[dict exists $taken $reference] && [dict get $taken $reference] >= 3} continue
    set port [get_ports $name]
    if {![string is double -strict [get_property $port slack_max]]
        || ![string is double -strict [get_property $port slack_min]]} continue
    set figures {}
    foreach side {max min} delay [list $delay_max $delay_min] {
        set end [worst -from $port -path_delay $side]
        if {$end ne ""} {
            lappend figures [format %.3f [expr {[ps [[[$end path] start_path] arrival]] - $delay}]]
        }
    }
    if {[llength $figures] != 2} continue
    puts $channel "reference $reference $name [join $figures]"
    dict incr taken $reference
}

# PORTS
source scripts/port_slack.tcl
write_port_slacks $channel [split $::env(TOP_PORTS)]
close $channel
puts "top_flat: wrote $output"
