# A shift-mode session names its constraints and mode before this script.
if {![info exists ::eco_mode]} {
    set ::eco_mode func
}
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clocks.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# Master, location and nets of every cell, by name
proc cell_states {} {
    global block
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}

source $::env(FLOW_DIR)/routed_parasitics.tcl

# ROUTED TIMING
# Hold is judged with the layout constraints, setup in functional mode, as in
# the detailed routing stage.
set spef [file rootname $::env(STAGE_OUTPUT)].spef
load_routed_parasitics [file rootname $::env(STAGE_INPUT)].def $spef
if {$::eco_mode eq "shift"} {
    report_checks -path_delay min -group_path_count 5 -digits 1
    set hold_before [sta::worst_slack -min]
    puts [format "eco: before shift_hold_ps %.1f" $hold_before]
} else {
    report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
    set hold_before [sta::worst_slack -min]
    read_sdc $::env(SDC_FILE)
    report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1
    set wns_before [sta::worst_slack -max]
    set tns_before [sta::total_negative_slack -max]
    puts [format "eco: before wns_ps %.1f tns_ps %.1f hold_ff_ps %.1f" $wns_before $tns_before $hold_before]
}

# REPAIR
# Only the endpoints under the margins are repaired, by resizing first and
# by buffering only where resizing leaves a miss. Setup repair makes no cell
# moves, pin swaps or buffer removal, so that the rest of the routing stands.
set before [cell_states]
global_route -start_incremental

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$::eco_mode eq "func"} {
    if {$wns_before < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} -skip_last_gasp
        if {[sta::worst_slack -max] < $setup_margin} {
            repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap buffer} -skip_last_gasp
        }
    }
    # The functional constraints hold scan_en constant, and the timer then
    # reports no slew on its tree, which sign-off still judges. So slew,
    # capacitance and fanout are repaired with the layout constraints.
    read_sdc $::env(ROUTE_SDC)
    repair_design
}
if {[sta::worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

# CHANGED CELLS
# New, resized and moved cells are changed. A cell whose pins went to another
# net keeps its place, but its old and new nets are routed again.
set after [cell_states]
set changed [dict create]
set nets [dict create]
dict for {name state} $after {
    if {![dict exists $before $name]} {
        dict set changed $name 1
        continue
    }
    lassign [dict get $before $name] master location old_nets
    if {$master ne [lindex $state 0] || $location ne [lindex $state 1]} {
        dict set changed $name 1
    } elseif {$old_nets ne [lindex $state 2]} {
        foreach net [concat $old_nets [lindex $state 2]] {
            dict set nets $net 1
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $state 2] {
            dict set nets $net 1
        }
    }
}
puts "eco: [dict size $changed] cells new, resized or moved"

# LEGALIZATION
# Every other cell is LOCKED, so that only the changed cells move.
if {[dict size $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst [$inst getLocation]
        }
    }
    detailed_placement
    set moved 0
    foreach {inst location} $locked {
        $inst setPlacementStatus PLACED
        if {[$inst getLocation] ne $location} {
            incr moved
        }
    }
    if {$moved} {
        error "eco: legalization moved $moved locked cells"
    }
    check_placement -verbose
}

# TOUCHED NETS
# The wires of every net on a changed cell, or that lost or gained a pin, are
# destroyed and routed again.
dict for {name -} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] 1
        }
    }
}
set destroyed 0
dict for {name -} $nets {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets destroyed"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_BUILD)/logs/eco_drc.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The database and DEF are written ahead of extraction, which reads the DEF.
write_stage

# VIOLATIONS
set violations 0
drt::check_drc -output_file $::env(FLOW_BUILD)/logs/eco_check.rpt
set report [open $::env(FLOW_BUILD)/logs/eco_check.rpt]
foreach report_line [split [read $report] \n] {
    if {[string match "violation type*" [string trim $report_line]]} {
        incr violations
    }
}
close $report
if {$violations > 0} {
    error "eco: $violations router violations remain, see $::env(FLOW_BUILD)/logs/eco_check.rpt"
}
set antennas [check_antennas -report_file $::env(FLOW_BUILD)/logs/antenna_eco.rpt]

# CONNECTIVITY
source $::env(WIRING_CHECK_TCL)
set wiring [wiring_faults]

# TIMING ON EXTRACTED WIRES
load_routed_parasitics [file rootname $::env(STAGE_OUTPUT)].def $spef
if {$::eco_mode eq "shift"} {
    report_checks -path_delay min -group_path_count 5 -digits 1
    set ::figures_legal 1
    source $::env(FLOW_DIR)/figures.tcl
    puts [format "figures: shift_hold_ps %.1f %s router_drc %d wiring_faults %d antennas %d eco_cells %d eco_nets %d" \
        [sta::worst_slack -min] $line $violations $wiring $antennas [dict size $changed] $destroyed]
    return
}
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1
report_sram_leads
clock_figures
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1
set ::figures_timing 1
set ::figures_legal 1
source $::env(FLOW_DIR)/figures.tcl
puts [format "figures: %s hold_ff_ps %.1f %s router_drc %d wiring_faults %d antennas %d eco_cells %d eco_nets %d" \
    $line $::hold_ff $::clock_line $violations $wiring $antennas [dict size $changed] $destroyed]
