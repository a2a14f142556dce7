# Worst setup and hold slack of the paths that start or end at a port, for the top-level check's sessions.
# The timer keeps them at the port's pin. A port on no timed path reads there a slack of infinity, or the slack of
# a required time of 0; such a port is confirmed by a path search, and written as 'none'.
# A number that is not infinite; the timer writes INF, which Tcl reads as a number
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![finite $slack]} {
        return none
    }
    set arrivals {}
    set pin [sta::get_port_pin_error port $port]
    foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {[finite $arrival]} {
            lappend arrivals $arrival
        }
    }
    set suspect 0
    foreach arrival $arrivals {
        if {abs($slack + $arrival) < 0.01 || abs($slack - $arrival) < 0.01} {
            set suspect 1
        }
    }
    if {$suspect} {
        set direction [get_property $port direction]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set found 0
        foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_unconstrained]} {
                set found 1
            }
        }
        if {!$found} {
            return none
        }
    }
    return [format %.3f $slack]
}

proc write_port_slacks {channel names} {
    foreach name $names {
        set port [get_ports $name]
        puts $channel "port $name [get_property $port direction] [port_slack $port max] [port_slack $port min]"
    }
}
