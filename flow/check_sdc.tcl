set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(SDC_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set sdc $::env(CHECK_SDC)
set report $::env(CHECK_REPORT)

# DELIVERED SDC
# It must stand alone: no file of this machine sourced, no object found by tracing.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach pattern {{^\s*source\s} {/opt/} {get_fanout} {get_fanin} {at_mean_arrival}} {
    if {[regexp -line $pattern $text]} {
        error "$sdc does not stand alone: it matches '$pattern'"
    }
}

# TIMING LIBRARIES
set suffix [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_*.lib*]
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# DELIVERED NETLIST
source flow/view_lefs.tcl
read_verilog $views/$design.v
link_design $design

# CONSTRAINTS AND PARASITICS
# The SPEF is read after the SDC, because a load set by the SDC is timed wrongly
# until then.
read_sdc $sdc
read_spef $::env(CHECK_SPEF)

# Recovery, removal and clock gating checks are off in the timer by default and
# on in sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2 > $report.hold.rpt
check_setup -verbose > $report.check_setup.rpt
puts "slack $mode $corner setup [format %.3f $setup] hold [format %.3f $hold]"
