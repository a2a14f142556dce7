# Extracts a routed DEF with sign-off's extractor and settings, and times both
# corners on it. The router's own extraction reads 7.4% more capacitance.
proc load_routed_parasitics {def spef} {
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    file delete $spef
    exec {*}$::env(EXTRACT_COMMAND) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}
