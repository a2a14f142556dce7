# TIMING LIBRARIES
# One corner a session, so that no clock or cell delay of the other corner mixes in.
set corner $::env(CHECK_CORNER)
set ::env(VIEW_CORNER) $corner
source flow/view_libraries.tcl

# DESIGN
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# Sourced rather than read, so that the switch's stages that the constraints find stay in reach.
set ::clock_tree_built 1
source $::env(CHECK_SDC)

# CROSSINGS
# The RTL has six wires between the sides: the scan side's first stage and enable latch into the core side's first
# stage, the core side's two stages into the scan side's first stage, and test_mode into both first stages.
set expected 6
set found 0
set failed 0
foreach {from to} [list $switch_core_stages $switch_scan_inputs $switch_scan_stages $switch_core_inputs \
                       [get_ports test_mode] [concat $switch_core_inputs $switch_scan_inputs]] {
    foreach start $from {
        foreach end $to {
            set paths [find_timing_paths -from $start -to $end -path_delay max]
            if {[llength $paths] == 0} {
                continue
            }
            incr found
            set path [lindex $paths 0]
            # The path methods give seconds
            set slack [expr {[$path slack] * 1e12}]
            set arrival [expr {[$path data_arrival_time] * 1e12}]
            set verdict PASS
            if {![$path is_path_delay]} {
                set verdict "FAIL (not bounded by a maximum delay)"
                incr failed
            } elseif {$slack < 0} {
                set verdict FAIL
                incr failed
            }
            puts [format "%s %s %s -> %s arrival %.1f ps slack %.1f ps" $verdict $corner \
                [get_full_name $start] [get_full_name $end] $arrival $slack]
        }
    }
}
if {$found != $expected} {
    puts "FAIL $corner: $found crossing paths found, $expected expected"
    incr failed
}
if {$failed} {
    puts "switch crossing at $corner: $failed failures"
    exit 1
}
puts "switch crossing at $corner: $found paths within their bound"
