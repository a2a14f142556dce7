source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# COLLARS
# The collars go back beside their SRAMs and are held there while the rest of
# the cells settle around them in a second, incremental placement.
source $::env(FLOW_DIR)/collars.tcl
set collars [collar_find $block]
collar_pull $collars $::env(COLLAR_REACH) $::env(MACRO_HALO)
set held {}
dict for {path parts} $collars {
    foreach cell [dict get $parts cells] {
        if {[$cell getPlacementStatus] eq "PLACED"} {
            $cell setPlacementStatus FIRM
            lappend held $cell
        }
    }
}
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
foreach cell $held {
    $cell setPlacementStatus PLACED
}

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
set ::figures_timing 1
source $::env(FLOW_DIR)/figures.tcl

write_stage
