foreach name {PLATFORM_DIR MACRO_MASTERS IR_DEF IR_SPEF IR_SDC IR_ACTIVITY IR_SOURCES IR_OUT IR_SUPPLY IR_MACRO_MW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ir_drop: FAIL, $name is not set"
        exit 1
    }
}
foreach name {IR_DEF IR_SPEF IR_SDC IR_ACTIVITY} {
    if {![file exists $::env($name)]} {
        puts "ir_drop: FAIL, no file $::env($name) ($name)"
        exit 1
    }
}
set platform $::env(PLATFORM_DIR)
set out $::env(IR_OUT)
file mkdir $out

# TYPICAL LIBRARIES
# Static IR is taken at the typical corner, 0.7 V, as sign-off's power analysis does.
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    }
}

# MACRO POWER
# Each SRAM view gets the specification's figure for its master on top of its leakage, in a copy of the view,
# so that the solver spreads it over the macro's supply pins as it does all power from the timer. Power set
# with set_pdnsim_inst_power, with Liberty views read, reached the grid otherwise and gave higher drops.
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
foreach macro $::env(MACRO_MASTERS) {
    if {![dict exists $macro_mw $macro]} {
        puts "ir_drop: FAIL, no power figure for $macro in IR_MACRO_MW"
        exit 1
    }
    set lib_file [open $platform/lib/NLDM/$macro.lib]
    set text [read $lib_file]
    close $lib_file
    if {![regexp {\n\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> view_uw]
        || ![regexp {leakage_power_unit\s*:\s*"1uW"} $text]} {
        puts "ir_drop: FAIL, no cell leakage in microwatts in $macro.lib"
        exit 1
    }
    set total_uw [expr {$view_uw + 1000.0 * [dict get $macro_mw $macro]}]
    regsub {(\n\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+} $text "\\1$total_uw" text
    set lib_file [open $out/$macro.lib w]
    puts -nonewline $lib_file $text
    close $lib_file
    read_liberty $out/$macro.lib
}
source $platform/liberty_suppressions.tcl

# ROUTED LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)

# PORT ENVIRONMENT
# The mode constraints are not read: without clocks every pin keeps the slew that its driver gives it, as in
# sign-off's power analysis.
source $::env(IR_SDC)

# ACTIVITY
# A SAIF file of the testbench run, or a Tcl file that sets the pins' activity
set activity $::env(IR_ACTIVITY)
if {[file extension $activity] eq ".saif"} {
    read_saif -scope $::env(IR_SCOPE) $activity
} else {
    source $activity
}
report_activity_annotation

# POWER
report_power -digits 4 > $out/power.rpt

# MACRO TABLE
set macro_report [open $out/macros.tsv w]
puts $macro_report "instance\tmaster\ttotal_w\tspecification_w"
set macro_count 0
foreach macro $::env(MACRO_MASTERS) {
    foreach cell [get_cells -quiet -filter "ref_name == $macro" *] {
        report_power -instances $cell -format json -digits 6 > $out/macro.json
        set json_file [open $out/macro.json]
        set text [read $json_file]
        close $json_file
        if {![regexp {"total"\s*:\s*([-+0-9.eE]+)} $text -> total_w]} {
            puts "ir_drop: FAIL, no total power for [get_full_name $cell] in the power report"
            exit 1
        }
        puts $macro_report [join [list [get_full_name $cell] $macro $total_w [expr {1e-3 * [dict get $macro_mw $macro]}]] \t]
        incr macro_count
    }
}
close $macro_report
file delete $out/macro.json
puts "ir_drop: $macro_count macros, each with the specification's power"
if {$macro_count == 0} {
    puts "ir_drop: FAIL, no instance of $::env(MACRO_MASTERS)"
    exit 1
}

# GRID RESISTANCE
# The platform's layer and via resistance. M8 and M9 get M7's sheet resistance, 0.401 ohm a square, at their
# LEF width of 40 nm, so 10.025 ohm/um.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0025E-02
set_layer_rc -layer M9 -resistance 1.0025E-02

# STATIC IR DROP
# Each rail is fed at the package's bumps only, from the source file of that net.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/$net.vsrc -voltage_file $out/$net.voltage.csv
}
puts "ir_drop: done"
