source $::env(FLOW_DIR)/load.tcl

# Each SRAM needs an M7 strap of both nets across it, since its M4 supply
# stripes reach the grid only through them.
set m7_width $::env(M7_STRAP_WIDTH)
set m7_pitch $::env(M7_STRAP_PITCH)
foreach master $::env(MACRO_MASTERS) {
    set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
    if {$m7_pitch + $m7_width > $width} {
        error "M7 straps at $m7_pitch um may miss a net over $master ($width um wide)"
    }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The rails on M1 and M2 reach narrow vertical M7 straps through stacked vias
# two cuts wide. The straps lie on the columns that the stacks block anyway,
# so they take no extra signal tracks, and they free M8 from via landings.
# M8 then carries dense horizontal straps, which spread the current sideways,
# and wide M9 straps carry it from the bumps. The default via arrays above M6
# break the cut spacing rules (V6 and V8), so the cuts are spread to 0.114 um.
# M8 straps stay under 0.5 um wide, where their spacing is 0.04 um; M9 straps
# wider than 1 um need 1 um between nets.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4.0}]
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -pitch $::env(M8_STRAP_PITCH) \
    -spacing [expr {$::env(M8_STRAP_PITCH) / 2.0 - $::env(M8_STRAP_WIDTH)}] -offset 0.1
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -pitch $::env(M9_STRAP_PITCH) \
    -spacing [expr {$::env(M9_STRAP_PITCH) / 2.0 - $::env(M9_STRAP_WIDTH)}] -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM SUPPLY PINS
# Their supply pins are M4 stripes across the whole macro; the M7 straps above
# drop to them through stacked vias. SRAMs in a row stand 0.072 um apart, so a
# halo at their sides would cover the neighbour's edge and obstruct the vias
# of a strap over the gap. The halo is therefore kept above and below only.
define_pdn_grid -name srams -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
    -halo "0 $::env(MACRO_HALO) 0 $::env(MACRO_HALO)"
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.114

pdngen -failed_via_report $::env(FLOW_BUILD)/logs/pdn_failed_vias.rpt

set edge [expr {round(2.0 * $dbu)}]
proc box_layers {box} {
    if {![$box isVia]} {
        return [list [$box getTechLayer]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [list [$via getBottomLayer] [$via getTopLayer]]
}

# PINS CLEAR OF THE GRID
# The stacked vias from the M9 straps to the outermost rails can pass the M5
# pins on the north edge, which the router takes as fixed and never reports.
# Stacks, and their landing shapes, within reach (um) of a signal pin are
# removed; the rail keeps its stacks further in. The rails' own via rows, which
# span the core, stay.
set reach [expr {round(0.1 * $dbu)}]
set die [$block getDieArea]
set pin_boxes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
}
proc edge_shape {box} {
    global edge die
    return [expr {[$box getDX] <= $edge && [$box getDY] <= $edge && ([$box xMin] <= [$die xMin] + $edge ||
        [$box xMax] >= [$die xMax] - $edge || [$box yMin] <= [$die yMin] + $edge || [$box yMax] >= [$die yMax] - $edge)}]
}

set removed 0
set cleared {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![edge_shape $box]} {
                continue
            }
            foreach pin $pin_boxes {
                lassign $pin x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}

# A stack loses only some levels to the reach above, and its other levels would
# be left floating, so every edge shape that overlaps a removed one goes too.
while {[llength $cleared] > 0} {
    set next {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![edge_shape $box]} {
                    continue
                }
                foreach area $cleared {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                        lappend next [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    set cleared $next
}
puts "pins: $removed grid shapes removed beside the pins"

# GRID CLEAR OF THE KEEP-OUT
# A rail that ends beside the keep-out can get a via stack whose landing on a
# keep-out layer lies closer to the keep-out's obstruction than the layer's
# spacing for its width. Removing the stack would cut off the short rail pieces
# there, so the stack below the top via is moved along its rail, away from the
# keep-out, as long as it stays under the strap.
proc stack_shift {box ko spacing} {
    set dy [expr {max(0, [$ko yMin] - [$box yMax], [$box yMin] - [$ko yMax])}]
    if {$dy >= $spacing} {
        return 0
    }
    set need [expr {int(ceil(sqrt($spacing * $spacing - $dy * $dy)))}]
    set west [expr {min(0, [$ko xMin] - $need - [$box xMax])}]
    set east [expr {max(0, [$ko xMax] + $need - [$box xMin])}]
    if {$west == 0 || $east == 0} {
        return 0
    }
    return [expr {-$west < $east ? $west : $east}]
}
set stacks {}
foreach obstruction [$block getObstructions] {
    set ko [$obstruction getBBox]
    set ko_layer [$ko getTechLayer]
    if {[$ko_layer getName] ni $::env(KEEPOUT_LAYERS)} {
        continue
    }
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getDX] > $edge || [$box getDY] > $edge || $ko_layer ni [box_layers $box]} {
                    continue
                }
                set spacing [$ko_layer findV55Spacing [expr {min([$box getDX], [$box getDY])}] 0]
                set shift [stack_shift $box $ko $spacing]
                if {$shift != 0} {
                    set key [list $swire [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    if {![dict exists $stacks $key] || abs($shift) > abs([dict get $stacks $key])} {
                        dict set stacks $key $shift
                    }
                }
            }
        }
    }
}
set moved 0
dict for {key shift} $stacks {
    lassign $key swire x y
    set parts {}
    foreach box [$swire getWires] {
        if {[$box getDX] <= $edge && [$box getDY] <= $edge && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
            lappend parts $box
        }
    }
    # The widest part is the top via, as wide as the strap, which stays. Its
    # landing below is stretched to reach the moved stack.
    set strap [lindex [lsort -command {apply {{a b} {expr {[$b getDX] - [$a getDX]}}}} $parts] 0]
    set fits 1
    foreach box $parts {
        if {$box ne $strap && ([$box xMin] + $shift < [$strap xMin] || [$box xMax] + $shift > [$strap xMax])} {
            set fits 0
        }
    }
    if {!$fits} {
        puts [format "keep-out: grid stack at (%.3f, %.3f) cannot move clear" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        continue
    }
    set strap_layer [lindex [box_layers $strap] 0]
    foreach box $parts {
        if {$box eq $strap} {
            continue
        }
        set type [$box getWireShapeType]
        if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] via_x via_y
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y $type
        } else {
            set layer [$box getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 $type
            if {$layer eq $strap_layer} {
                odb::dbSBox_create $swire $layer [expr {min($x1, $x1 + $shift)}] $y1 [expr {max($x2, $x2 + $shift)}] $y2 $type
            }
        }
    }
    incr moved
    puts [format "keep-out: grid stack at (%.3f, %.3f) moved %.3f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($shift) / $dbu}]]
}
puts "keep-out: $moved grid stacks moved"

# RC of the strap layers, which the platform leaves without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# GRID INSIDE THE DIE
# The abutting tile's grid is drawn up to its own edge, so no shape of ours,
# via layers included, may cross the outline.
set outside 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            set shapes [list $box]
            set via_x 0
            set via_y 0
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set shapes [$via getBoxes]
                lassign [$box getViaXY] via_x via_y
            }
            foreach shape $shapes {
                if {[$shape xMin] + $via_x < [$die xMin] || [$shape yMin] + $via_y < [$die yMin] ||
                    [$shape xMax] + $via_x > [$die xMax] || [$shape yMax] + $via_y > [$die yMax]} {
                    incr outside
                }
            }
        }
    }
}
if {$outside > 0} {
    error "$outside grid shapes lie outside the die"
}

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_stage
