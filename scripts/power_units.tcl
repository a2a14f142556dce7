proc fail {text} {
    puts "power_units: FAIL, $text"
    exit 1
}

foreach name {PLATFORM_DIR MACRO_MASTERS POWER_DEF POWER_SPEF POWER_ACTIVITY POWER_INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set activities $::env(POWER_ACTIVITY)
set outputs $::env(POWER_INSTANCES)
if {[llength $activities] != [llength $outputs]} {
    fail "POWER_ACTIVITY names [llength $activities] files and POWER_INSTANCES [llength $outputs]"
}
foreach file [concat $::env(POWER_DEF) $::env(POWER_SPEF) $activities] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}

# TYPICAL LIBRARIES
# Power is taken at the typical corner, with the SRAMs' own typical views.
suppress_message STA 1212
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

# ROUTED LAYOUT AND TYPICAL PARASITICS
source flow/view_lefs.tcl
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# PORT ENVIRONMENT
# The constraints' own driving cells and loads. No clock is needed, since every
# pin gets its activity from the run.
source constraints/common.sdc
set_cmd_units -time ns

# LEAF PINS AND NETS BY PLAIN NAME
# The activity files name objects without escapes, and pins as instance/pin.
set cells {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
            fail "no timing view for $cell ([get_full_name $inst])"
        }
        continue
    }
    lappend cells $inst
}
set pin_count 0
foreach pin [get_pins -of_objects $cells] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set pin_by_name([string map {\\ {}} [get_full_name $pin]]) $pin
    incr pin_count
}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set net_pins($name) [get_pins -quiet -of_objects $net]
    set net_ports($name) [get_ports -quiet -of_objects $net]
}
puts "power_units: [llength $cells] cells with timing views, $pin_count pins"

# RUNS
# An activity file has one line a net, pin or port: kind, name, transitions a
# nanosecond and the share of time at 1. Every pin of the layout must be given
# one, so that nothing is left to propagation or to the last run's values.
foreach activity $activities output $outputs {
    array unset annotated
    set channel [open $activity]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line] || $line eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]]} {
            fail "$activity:$number: unparsed line '$line'"
        }
        lassign $fields kind name density duty
        switch $kind {
            net {
                if {![info exists net_pins($name)]} continue
                set pins $net_pins($name)
                set ports $net_ports($name)
            }
            pin {
                if {![info exists pin_by_name($name)]} continue
                set pins [list $pin_by_name($name)]
                set ports {}
            }
            port {
                set pins {}
                set ports [get_ports -quiet $name]
            }
            default {
                fail "$activity:$number: unknown kind '$kind'"
            }
        }
        if {[llength $pins] > 0} {
            set_power_activity -pins $pins -density $density -duty $duty
            foreach pin $pins {
                set annotated($pin) 1
            }
        }
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                set_power_activity -input_ports $port -density $density -duty $duty
            }
        }
    }
    close $channel

    set missing {}
    foreach name [array names pin_by_name] {
        if {![info exists annotated($pin_by_name($name))]} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        fail "$activity leaves [llength $missing] of $pin_count pins without activity, such as\
              [lrange [lsort $missing] 0 4]"
    }

    set table [open $output.part w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set total 0.0
    foreach inst $cells {
        set power [sta::instance_power $inst [sta::cmd_scene]]
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
        set total [expr {$total + [lindex $power 3]}]
    }
    close $table
    file rename -force $output.part $output
    puts [format "power_units: %s, %d pins, %.3f mW in the views" $activity $pin_count [expr {$total * 1e3}]]
}
