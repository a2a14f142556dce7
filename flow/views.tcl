set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# TIMING LIBRARIES
# One corner a session. With both loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
set suffix [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${suffix}_nldm_*.lib*]
    }
}
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
source $platform/liberty_suppressions.tcl

# DESIGN
read_db $::env(VIEWS_INPUT)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    # The SPEF is extracted from the routed DEF that sign-off reads, with its
    # extractor and settings, so that the top times what sign-off timed.
    set ::env(EXTRACT_DEF) [file rootname $::env(VIEWS_INPUT)].def
    set ::env(EXTRACT_SPEF) $views/${design}_$corner.spef
    file delete $::env(EXTRACT_SPEF)
    exec {*}$::env(EXTRACT_COMMAND) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
    read_spef $::env(EXTRACT_SPEF)
} elseif {[info exists ::env(EARLY_VIEWS)] && $::env(EARLY_VIEWS) eq "1"} {
    # Early views let the top start before routing. Their clock latency differs
    # from the routed block's, so the top's hold is judged on the final ones.
    file delete $views/${design}_$corner.spef
    puts "WARNING: $::env(VIEWS_INPUT) has no routing, so no SPEF is written and the timing model rests on placement estimates"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    error "$::env(VIEWS_INPUT) has no routing, so no SPEF can be extracted (EARLY_VIEWS=1 writes the other views from placement estimates)"
}
