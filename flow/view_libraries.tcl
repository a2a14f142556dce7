# TIMING LIBRARIES
# One corner a session. With both loaded, a fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
set suffix [string toupper $::env(VIEW_CORNER)]
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_*.lib*]
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
