set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ROUTE_THREADS)

# TIMING LIBRARIES
# Setup is repaired and judged at the slow corner, hold at the fast one. The
# SRAMs have one view, which serves both.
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

# DESIGN
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# The layout constraints leave scan_en free, so that shift paths get hold repair.
# Behind the tree the clocks are propagated and the port budgets follow it.
# A session of another mode names its own file in ::mode_sdc, because constraints
# read once stay in the session.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
if {![info exists ::mode_sdc]} {
    set ::mode_sdc $::env(ROUTE_SDC)
}
read_sdc $::mode_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

proc write_stage {} {
    write_db $::env(STAGE_OUTPUT)
    write_def [file rootname $::env(STAGE_OUTPUT)].def
}
