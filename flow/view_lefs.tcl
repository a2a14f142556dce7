# PHYSICAL LIBRARIES
# The platform's technology and cell LEFs and the SRAM macros' LEFs, for a session that reads the delivered netlist
# or links the block at a top.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
