proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top        [setting SYNTH_TOP auklet_dir]
set out_dir    [setting SYNTH_DIR build/synth]
set platform   $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# Slow corner, LVT and SLVT only. The macros' views come last because they set no time unit.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro [setting SYNTH_MACROS "fakeram_256x128 fakeram7_256x32"] {
    read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan cells come only from the layout's swap.
# The fractional-drive cells are barred as in the platform, to ease congestion.
set dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
foreach pattern [setting SYNTH_EXTRA_DONT_USE] {
    lappend dont_use $pattern
}
set_dont_use $dont_use

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set params {}
foreach pair [setting SYNTH_PARAMETERS] {
    lappend params -parameter $pair
}
read_rtl -top $top {*}$params {*}[setting SYNTH_FILES]
link_design $top

# Clock gates of the source stay as placed, also where an enable is tied.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Synthesis alone sees a larger setup uncertainty: the margin stands for the scan
# flops that replace the plain ones in the layout and for the wires of placement.
set margin [setting SYNTH_MARGIN 0]
if {$margin > 0} {
    foreach clock [get_clocks *] {
        set_clock_uncertainty -setup [expr {25 + $margin}] $clock
    }
}

synthesize -effort [setting SYNTH_EFFORT medium]

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
write_register_record -flat $out_dir/registers.tsv
