set platform $::env(PLATFORM_DIR)

# LIBRARY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_MASTERS) {
    read_lef $platform/lef/$macro.lef
}

# LAYOUT
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The extractor takes via resistance from the technology layers, where the
# kit's LEF gives none. Each cut gets the value of the platform's setRC.tcl,
# which is in kilohms there, as in sign-off's extraction.
set tech [ord::get_db_tech]
set cuts 0
set rc_file [open $platform/setRC.tcl]
foreach rc_line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_line -> cut kilohms]} {
        set layer [$tech findLayer $cut]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
            error "setRC.tcl names $cut, which is no cut layer of the technology"
        }
        $layer setResistance [expr {1000.0 * $kilohms}]
        incr cuts
    }
}
close $rc_file
if {$cuts == 0} {
    error "no via resistance found in $platform/setRC.tcl"
}
puts "extract: $cuts cut layers with resistance from setRC.tcl"

# EXTRACTION
# The rules file holds one process corner, which serves both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
