set platform $::env(PLATFORM_DIR)

# TIMING LIBRARIES
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/liberty_suppressions.tcl

# DESIGN
# The previous stage's database, or the netlist for the first stage
if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::env(MACRO_MASTERS) {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Writes the stage's database and DEF, named after the stage.
proc write_stage {} {
    write_db $::env(STAGE_OUTPUT)
    write_def [file rootname $::env(STAGE_OUTPUT)].def
}
