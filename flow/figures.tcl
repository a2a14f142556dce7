# DATABASE, WHEN RUN ALONE
if {[ord::get_db_block] eq "NULL"} {
    source $::env(FLOW_DIR)/load.tcl
    estimate_parasitics -placement
    set ::figures_timing 1
    set ::figures_legal 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
# Cells, taps and macros over the core less the keep-out
set used 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        incr macros
    } else {
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set core_area [expr {$core_area - double([$box dx]) * [$box dy]}]
}
set util [expr {100.0 * $used / $core_area}]

# KEEP-OUT
# No legalized cell may overlap it, and its routing blockages must stand on every
# layer. Global placement leaves cells over it until detailed placement.
set intruders 0
set legal [expr {[info exists ::figures_legal] && $::figures_legal}]
foreach blockage [expr {$legal ? [$block getBlockages] : {}}] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$inst isPlaced] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] &&
            [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
            incr intruders
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
}
foreach layer $::env(KEEPOUT_LAYERS) {
    if {$layer ni $blocked} {
        error "the keep-out has no routing blockage on $layer"
    }
}
if {$intruders > 0} {
    error "$intruders cells overlap the keep-out"
}

# TIMING AT THE SLOW CORNER
set line [format "util_pct %.2f cells %d macros %d" $util $cells $macros]
if {[info exists ::figures_timing] && $::figures_timing} {
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set line [format "wns_ps %.1f tns_ps %.1f %s" $wns $tns $line]
}
puts "figures: $line"
