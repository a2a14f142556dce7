set out_dir $::env(SYNTH_DIR)
set modules [concat $::env(SYNC_MODULES) $::env(CLOCK_MODULES)]

read_liberty [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$macro.lib
}
set params {}
foreach pair $::env(SYNTH_PARAMETERS) {
    lappend params -parameter $pair
}
read_rtl -top $::env(SYNTH_TOP) {*}$params {*}$::env(SYNTH_FILES)
# A pattern that fits no module only warns, where a plain name would stop the run,
# so each name ends in a wildcard for its last letter.
foreach module $modules {
    set_keep_hierarchy "[string range $module 0 end-1]?"
}
link_design $::env(SYNTH_TOP)

# INSTANCE LISTING
# The netlist is flat, so the layout's scan steps find these modules' registers
# by these paths.
set listing [open $out_dir/instances.txt w]
foreach module $modules {
    foreach instance [get_cells -hierarchical -quiet -filter "ref_name == $module"] {
        puts $listing "$module [string map {/ .} [get_full_name $instance]]"
    }
}
close $listing
