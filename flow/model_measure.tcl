# CLOCK PORTS
# Each clock is traced to the port that it comes from, and each of its edges to
# that port's edge, so that the figures line up with the model's related pins.
set clock_ports {}
foreach clock [all_clocks] {
    if {![$clock is_generated]} {
        dict set clock_ports [get_name $clock] [get_full_name [lindex [$clock sources] 0]]
    }
}
proc port_edge {clock edge} {
    global clock_ports
    set name [get_name $clock]
    if {[dict exists $clock_ports $name]} {
        return [list [dict get $clock_ports $name] $edge]
    }
    set source [lindex [$clock sources] 0]
    foreach master [all_clocks] {
        if {[$master is_generated]} continue
        set port [dict get $clock_ports [get_name $master]]
        if {$port ni [lmap pin [get_fanin -to $source -startpoints_only -flat -trace_arcs all] {get_full_name $pin}]} continue
        set time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
        set period [$master period]
        set phase [expr {fmod($time, $period)}]
        lassign [$master waveform] master_rise master_fall
        if {abs($phase - $master_rise) < 1e-13} {
            return [list $port rise]
        }
        if {abs($phase - $master_fall) < 1e-13} {
            return [list $port fall]
        }
        error "$name: edge $edge at [sta::time_sta_ui $time] meets no edge of [get_name $master]"
    }
    error "$name: no clock port found"
}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Worst figure of each arc: the latest setup and hold, and the latest and earliest clock-to-output
proc keep {key value worse} {
    global figures
    if {![dict exists $figures $key] || ($worse eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
        dict set figures $key $value
    }
}

# The capturing edge of a check, as an ideal edge time: the target clock's edge
# nearest the required time less the clock's delay and the check's margin. What
# the required time holds beyond these (uncertainty, reconvergence credit, a
# generated clock's source latency) is well under half a period.
proc target_time {path_end side} {
    set period [[$path_end target_clk] period]
    set edge [[$path_end target_clk_edge] time]
    set sign [expr {$side eq "max" ? 1 : -1}]
    set estimate [expr {[$path_end data_required_time] - [$path_end target_clk_delay] + $sign * [$path_end margin]}]
    return [expr {$edge + round(($estimate - $edge) / $period) * $period}]
}

# MEASUREMENT
# Each input's arrival at the start of its paths is kept in starts. Where
# origins holds an arrival for the same input, edge and side, setup and hold
# count from there instead: from a port's arrival ahead of its driving cell,
# taken while the port is not yet driven.
set origins {}
proc measure {} {
    global figures constants insertion clock_ports starts origins
    set figures {}
    set constants {}
    set insertion {}
    set starts {}
    set clock_names [dict values $clock_ports]

    # INPUTS
    # setup: the latest arrival at the port, against the clock port's capturing
    #   edge, that meets every check; hold: the earliest one, against the
    #   launching edge. A set_max_delay bound counts from the launching edge.
    foreach port [get_ports -filter "direction == input" *] {
        set name [get_full_name $port]
        if {$name in $clock_names} continue
        set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
        if {$value in {0 1}} {
            lappend constants $name $value
            continue
        }
        foreach data {rise fall} {
            foreach side {max min} {
                foreach path_end [find_timing_paths -${data}_from $port -path_delay $side -group_path_count 10000 -endpoint_path_count 1] {
                    set arrival [[[$path_end path] start_path] arrival]
                    set start [list $name $data $side]
                    if {[dict exists $starts $start] && [dict get $starts $start] ne $arrival} {
                        dict set starts $start several
                    } else {
                        dict set starts $start $arrival
                    }
                    if {[dict exists $origins $start]} {
                        set arrival [dict get $origins $start]
                        if {$arrival eq "several"} {
                            error "$name: its $data $side paths start at different arrivals, which no one origin stands for"
                        }
                    }
                    if {[$path_end is_output_delay]} {
                        error "$name reaches the output [get_full_name [$path_end pin]] through logic, which the comparison does not cover"
                    }
                    lassign [port_edge [$path_end target_clk] [edge_name [[$path_end target_clk_edge] transition]]] clock edge
                    if {$side eq "max"} {
                        set target [expr {[$path_end is_path_delay] ? 0 : [target_time $path_end $side]}]
                        keep [list $name setup $clock $edge $data] [expr {$target - $arrival - [$path_end slack]}] max
                    } else {
                        keep [list $name hold $clock $edge $data] [expr {$arrival - [$path_end slack] - [target_time $path_end $side]}] max
                    }
                }
            }
        }
    }

    # OUTPUTS
    # Clock port edge to output, late and early.
    foreach port [get_ports -filter "direction == output" *] {
        set name [get_full_name $port]
        foreach data {rise fall} {
            foreach {side quantity} {max late min early} {
                foreach path_end [find_timing_paths -${data}_to $port -path_delay $side -group_path_count 100 -endpoint_path_count 100] {
                    if {![regexp { (\S+) ([\^v]) (?:clk_src \S+ )?crpr_pin} [[$path_end path] tag] -> launch mark]} {
                        error "$name: no launching clock in the path's tag [[$path_end path] tag]"
                    }
                    set launch [lindex [all_clocks] [lsearch -exact [lmap clock [all_clocks] {get_name $clock}] $launch]]
                    set edge [edge_name $mark]
                    set time [lindex [$launch waveform] [expr {$edge eq "rise" ? 0 : 1}]]
                    lassign [port_edge $launch $edge] clock edge
                    keep [list $name $quantity $clock $edge $data] [expr {[$path_end data_arrival_time] - $time}] $side
                }
            }
        }
    }

    # CLOCK INSERTION
    # The earliest and latest arrival at the register and macro clock pins
    foreach clock [all_clocks] {
        sta::with_output_to_variable text [list report_clock_latency -clocks $clock -digits 4]
        set blocks 0
        foreach {all from to} [regexp -all -inline {(rise|fall) -> (rise|fall)} $text] {
            incr blocks
        }
        set found [regexp -all -inline -line {^(rise|fall) -> (rise|fall)$|^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text]
        set pending {}
        foreach {all from to early late} $found {
            if {$from ne ""} {
                set pending [list $from $to]
                continue
            }
            if {$pending eq ""} {
                error "report_clock_latency of [get_name $clock]: a latency line without its edges"
            }
            lassign $pending from to
            lassign [port_edge $clock $from] port from
            set key [list $port $from $to]
            if {![dict exists $insertion $key min] || $early < [dict get $insertion $key min]} {
                dict set insertion $key min $early
            }
            if {![dict exists $insertion $key max] || $late > [dict get $insertion $key max]} {
                dict set insertion $key max $late
            }
            set pending {}
            incr blocks -1
        }
        if {$blocks != 0} {
            error "report_clock_latency of [get_name $clock]: $blocks edge pairs without a latency line"
        }
    }
}

# RECORD
# One line per arc and per insertion edge, in the units of the figures file
# that flow/model_check.py and flow/model_finish.py read.
proc write_figures {path corner slew load {clock_slew ""} {drive ""}} {
    global figures constants insertion
    if {$clock_slew eq ""} {
        set clock_slew $slew
    }
    measure
    set out [open $path w]
    puts $out "corner $corner"
    puts $out "slew $slew"
    puts $out "clock_slew $clock_slew"
    puts $out "load $load"
    if {$drive ne ""} {
        puts $out "drive $drive"
    }
    dict for {key value} $figures {
        puts $out "arc [join $key] [ps $value]"
    }
    dict for {key sides} $insertion {
        dict for {side value} $sides {
            puts $out "insertion [join $key] $side $value"
        }
    }
    foreach {name value} $constants {
        puts $out "constant $name $value"
    }
    close $out
    puts "[dict size $figures] arcs, [llength [dict keys $insertion]] insertion edges, [expr {[llength $constants] / 2}] constant ports"
}

# PORT BOUNDS
# At each timed input and edge, the latest and the earliest arrival that meet
# every check, from the port's slack and its arrival ahead of any driving cell;
# at each output, the latest and the earliest arrival. So the figures of one
# timer can be set against another's under the same constraints. The graph
# must be timed already.
proc write_port_bounds {path} {
    global clock_ports
    set clock_names [dict values $clock_ports]
    set out [open $path w]
    foreach port [get_ports -filter "direction == input || direction == output" *] {
        set name [get_full_name $port]
        if {$name in $clock_names} continue
        set input [expr {[get_property $port direction] eq "input"}]
        set pin [sta::get_port_pin_error port $port]
        foreach side {max min} sign {1 -1} {
            foreach data {rise fall} {
                set arrival [get_property $pin arrival_${side}_$data]
                if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
                    continue
                }
                if {!$input} {
                    puts $out "arrival $name $data $side [format %.3f $arrival]"
                    continue
                }
                set slack [get_property $pin slack_${side}_$data]
                if {![string is double -strict $slack] || abs($slack) > 1e20} {
                    continue
                }
                # A port on no timed path may read the slack of a required time of 0
                set bound [expr {$arrival + $sign * $slack}]
                if {abs($bound) > 0.01} {
                    puts $out "bound $name $data $side [format %.3f $bound]"
                }
            }
        }
    }
    close $out
}
