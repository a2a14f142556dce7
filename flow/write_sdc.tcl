set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(SDC_MODE)
set views $::env(VIEWS_DIR)
set source_sdc [file normalize constraints/$mode.sdc]
set output $views/${design}_$mode.sdc

# TIMING LIBRARIES
# Both corners in one session, so that each port's reference register is the
# one nearest its clock's mean arrival at both.
define_corners ss ff
foreach corner {ss ff} {
    set suffix [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_*.lib*]
        }
    }
    foreach macro $::env(MACRO_MASTERS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
source $platform/liberty_suppressions.tcl

# DESIGN AND PARASITICS
# The delivered SPEF of each corner, read before the constraints so that the
# port references are chosen on the routed clock tree.
read_db $::env(VIEWS_INPUT)
foreach corner {ss ff} {
    read_spef -corner $corner $views/${design}_$corner.spef
}

# WRITTEN REASONS
# Every exception is traced to the line of constraints/ that made it, and the
# comment above that line is its reason. A call inside a proc counts from the
# line that called the proc.
array set reasons {}
set exceptions {
    set_case_analysis set_logic_zero set_logic_one set_disable_timing set_false_path set_max_delay
    set_min_delay set_multicycle_path set_clock_groups create_generated_clock set_timing_derate
}

proc comment_above {file line} {
    global source_lines
    if {![info exists source_lines($file)]} {
        set channel [open $file]
        set source_lines($file) [split [read $channel] \n]
        close $channel
    }
    set comment {}
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set text [string trim [lindex $source_lines($file) $at]]
        if {$text eq ""} {
            break
        }
        if {[string index $text 0] ne "#"} {
            if {[llength $comment]} {
                break
            }
            continue
        }
        set text [string trim [string range $text 1 end]]
        # a section label in capitals ends the search
        if {[regexp {^[A-Z0-9_ ]+$} $text]} {
            break
        }
        set comment [linsert $comment 0 $text]
    }
    return [join $comment " "]
}

proc calling_line {} {
    set constraints [file dirname $::source_sdc]
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && ![dict exists $frame proc]
            && [file dirname [file normalize [dict get $frame file]]] eq $constraints} {
            return [list [file normalize [dict get $frame file]] [dict get $frame line]]
        }
    }
    return {}
}

# Names of the objects and plain words among a command's arguments.
proc argument_names {arguments} {
    set names {}
    foreach argument $arguments {
        if {[catch {llength $argument}]} {
            continue
        }
        foreach word $argument {
            if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
                switch $type {
                    Clock { set word [get_name $word] }
                    LibertyCell { set word [get_name [$word liberty_library]]/[get_name $word] }
                    default { set word [get_full_name $word] }
                }
            }
            lappend names [string map {\\ {}} $word]
        }
    }
    return $names
}

# A written command matches a recorded one by its name, options, case value and
# each object that it names.
proc exception_key {command options value} {
    if {$command ne "set_case_analysis"} {
        set value ""
    }
    return [list $command [lsort -unique $options] $value]
}

proc record_exception {command arguments} {
    set site [calling_line]
    if {$site eq ""} {
        error "$command $arguments was not made by a line of constraints/"
    }
    set reason [comment_above {*}$site]
    set options [lsearch -all -inline -regexp $arguments {^-[a-z_]+$}]
    set key [exception_key $command $options [lindex $arguments 0]]
    foreach name [argument_names $arguments] {
        lappend ::reasons([list {*}$key $name]) $reason
    }
}

foreach command $exceptions {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::written_$command
    proc ::$command {args} [format {
        record_exception %1$s $args
        uplevel 1 [list ::written_%1$s {*}$args]
    } $command]
}

# CONSTRAINTS
# A reader file that sources the mode's SDC, so that its lines are traced.
set ::clock_tree_built 1
set reader [file join [file dirname $output] ${mode}_reader.sdc]
set channel [open $reader w]
puts $channel [list source $source_sdc]
close $channel
read_sdc $reader
file delete $reader

foreach command $exceptions {
    if {[info commands ::written_$command] ne ""} {
        rename ::$command {}
        rename ::written_$command ::$command
    }
}

# Read again, because a load set by the constraints is timed wrongly until then.
foreach corner {ss ff} {
    read_spef -corner $corner $views/${design}_$corner.spef
}

# WRITE
set raw $output.raw
write_sdc -no_timestamp -digits 4 $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# Joins continued lines for reading, and keeps them as written. The writer's
# own header, which names the tool, goes.
set commands {}
set written {}
set joined ""
foreach line [split [string trimright $text \n] \n] {
    if {![llength $commands] && $joined eq "" && ($line eq "" || [string index $line 0] eq "#")} {
        continue
    }
    lappend written $line
    if {[string index $line end] eq "\\"} {
        append joined [string trim [string range $line 0 end-1]] " "
        continue
    }
    lappend commands [list "$joined[string trim $line]" $written]
    set written {}
    set joined ""
}

proc line_names {command} {
    set names {}
    foreach {match braced bare} [regexp -all -inline {get_(?:ports|pins|cells|clocks|nets|lib_cells|lib_pins)\s+(?:\{([^\}]*)\}|([^\s\[\]]+))} $command] {
        foreach name [split [string trim "$braced $bare"] " "] {
            if {$name ne ""} {
                lappend names [string map {\\ {}} $name]
            }
        }
    }
    foreach {match name} [regexp -all -inline {\-name\s+(\S+)} $command] {
        lappend names [string trim $name "{}"]
    }
    return $names
}

proc comment_lines {text} {
    set lines {}
    set line "#"
    foreach word [split $text " "] {
        if {[string length "$line $word"] > 110 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return $lines
}

# REFERENCE ARRIVALS
# Port delays keep the register that they count from. Its clock arrival at each
# corner is given in the header, for a reader that resolves no reference pin.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin at $corner"
    }
    return [format %.1f [expr {($early + $late) / 2}]]
}

set references {}
foreach entry $commands {
    set command [lindex $entry 0]
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]} {
        dict set references [list $clock $pin] 1
    }
}

set lines [list \
    "# Generated by flow/write_sdc.tcl from constraints/$mode.sdc on the routed database. Edit the constraints" \
    "# and rerun make views, rather than this file." \
    "#" \
    "# Port delays count from the clock arrival at a reference register, the one nearest its clock's mean" \
    "# arrival at both corners. The arrivals at these registers are:"]
foreach key [lsort [dict keys $references]] {
    lassign $key clock pin
    lappend lines "#   $clock at $pin: [clock_arrival $pin $clock ss] ps at SS, [clock_arrival $pin $clock ff] ps at FF"
}
if {![dict size $references]} {
    lappend lines "#   none in this mode"
}
lappend lines ""

# REASONS BESIDE THE EXCEPTIONS
set missing {}
set derates {}
set reasoned 0
foreach entry $commands {
    lassign $entry command written
    set word [lindex [split $command " "] 0]
    if {$word eq "set_driving_cell"} {
        # The library goes, so that each corner's session finds the cell in its own.
        regsub {\s+-library\s+\S+} $written {} written
    }
    if {$word eq "set_timing_derate"} {
        # one line for each corner's view of a cell
        if {$command in $derates} {
            continue
        }
        lappend derates $command
    }
    if {$word in $exceptions} {
        set bare $command
        while {[regsub -all {\[[^\[\]]*\]} $bare {} bare]} {}
        set options [lsearch -all -inline -regexp [split $bare " "] {^-[a-z_]+$}]
        set key [exception_key $word $options [lindex [split $bare " "] 1]]
        set found {}
        foreach name [line_names $command] {
            if {[info exists reasons([list {*}$key $name])]} {
                foreach reason $reasons([list {*}$key $name]) {
                    if {$reason ne "" && $reason ni $found} {
                        lappend found $reason
                    }
                }
            }
        }
        if {[llength $found]} {
            incr reasoned
        } elseif {$word ne "set_timing_derate"} {
            lappend missing $command
        }
        foreach reason $found {
            lappend lines {*}[comment_lines $reason]
        }
    }
    lappend lines {*}$written
}
if {[llength $missing]} {
    error "[llength $missing] exceptions have no written reason in constraints/, the first: [lindex $missing 0]"
}

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "figures: $mode commands [llength $commands] with_reason $reasoned references [dict size $references]"
