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

# MEASUREMENT
proc measure {} {
    global figures constants insertion clock_ports
    set figures {}
    set constants {}
    set insertion {}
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
                    set arrival [[lindex [$path_end points] 0] arrival]
                    if {[$path_end is_output_delay]} {
                        error "$name reaches the output [get_full_name [$path_end pin]] through logic, which the comparison does not cover"
                    }
                    lassign [port_edge [$path_end target_clk] [edge_name [[$path_end target_clk_edge] transition]]] clock edge
                    if {$side eq "max"} {
                        set target [expr {[$path_end is_path_delay] ? 0 : [$path_end target_clk_time]}]
                        keep [list $name setup $clock $edge $data] [expr {$target - $arrival - [$path_end slack]}] max
                    } else {
                        keep [list $name hold $clock $edge $data] [expr {$arrival - [$path_end slack] - [$path_end target_clk_time]}] max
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
                    if {![regexp { (\S+) ([\^v]) crpr_pin} [[$path_end path] tag] -> launch mark]} {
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
# that flow/model_check.py and flow/model_derate.py read.
proc write_figures {path corner slew load {clock_slew ""}} {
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
