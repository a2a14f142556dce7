source $::env(FLOW_DIR)/load.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set width [um [$die xMax]]
set height [um [$die yMax]]

# The west pins stay above the macro array, whose M4 obstructions reach the edge.
set array_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
    }
}
set array_top [um $array_top]

# Ports of a pattern in order of name, bus bits ascending.
proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique -dictionary $names]
}

# Each group of ports takes a stretch of its edge in proportion to its count,
# in the order given, and keeps its pins together.
proc share_edge {edge start end groups} {
    set total 0
    foreach group $groups {
        incr total [llength [ports $group]]
    }
    set position $start
    foreach group $groups {
        set names [ports $group]
        set length [expr {($end - $start) * [llength $names] / double($total)}]
        set from [expr {min($position, $position + $length)}]
        set to [expr {max($position, $position + $length)}]
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
        set_io_pin_constraint -pin_names $names -group -order
        set position [expr {$position + $length}]
    }
}

# NORTH EDGE
# The clock and reset enter at the centre. Requests and acks come in either side of
# them towards the transient-state table, and the two output channels lie outside.
set margin 2.0
set centre [expr {$width / 2.0}]
place_pin -pin_name core_clk -layer $::env(PIN_LAYER_NORTH) -location [list $centre $height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $::env(PIN_LAYER_NORTH) -location [list [expr {$centre + 1.0}] $height] -force_to_die_boundary
share_edge top [expr {$centre - 1.0}] $margin {mesh_req0_* mesh_fwd_*}
share_edge top [expr {$centre + 2.0}] [expr {$width - $margin}] {{mesh_req1_* mesh_ack_*} mesh_gnt_*}

# WEST EDGE
# AXI4-Lite from the top of the edge down, then the test pins, all above the macros.
share_edge left [expr {$height - $margin}] [expr {$array_top + $margin}] {
    {cfg_clk_phase cfg_rst_n} cfg_aw* cfg_w* cfg_b* cfg_ar* {cfg_rdata* cfg_rresp* cfg_rvalid cfg_rready} {test_mode scan_clk scan_en} scan_in* scan_out*
}

place_pins -hor_layers $::env(PIN_LAYER_WEST) -ver_layers $::env(PIN_LAYER_NORTH) -corner_avoidance $margin \
    -exclude bottom:* -exclude right:* -exclude [format "left:0-%.3f" [expr {$array_top + $margin}]]

# CHECK
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [expr {[$box yMax] >= [$die yMax] ? "north" : ([$box xMin] <= [$die xMin] ? "west" : "other")}]
    set wanted [expr {[string match mesh_* $name] || $name in {core_clk core_rst_n} ? "north" : "west"}]
    if {$side ne $wanted} {
        puts "port $name is on the $side edge, wanted $wanted"
        incr misplaced
    }
}
if {$misplaced} {
    error "$misplaced ports on the wrong edge"
}
puts "pins: [llength [$block getBTerms]] ports placed"

write_stage
