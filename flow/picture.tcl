# LIBRARIES AND DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros over the outline, with the keep-out; supply and clock wires only on request
set power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
set clock [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
set options {}
foreach {control value} [list Nets/Power $power Nets/Ground $power Nets/Signal false Nets/Clock $clock \
                             Misc/Instances/Names false Blockages/Placement true] {
    lappend options -display_option [list $control $value]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE_FILE)
