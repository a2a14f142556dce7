source $::env(FLOW_DIR)/load.tcl

set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
foreach master $::env(MACRO_MASTERS) {
    set width [expr {double([[[ord::get_db] findMaster $master] getWidth]) / $dbu}]
    if {$strap_pitch + $strap_width > $width} {
        error "M9 straps at $strap_pitch um may miss a net over $master ($width um wide)"
    }
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M9 STRAPS
# Signals route on M1 to M7, so the platform rails on M1 and M2 reach the vertical
# M9 straps through stacked vias. The default via arrays above M6 break the cut
# spacing rules (V6 and V8), so the cuts are spread to 0.114 um, which passes both.
# A stack is two cuts wide, so that it blocks few vertical tracks below M9. The
# strap pitch is under the narrowest SRAM's width less a strap, so every SRAM has
# a strap of each net across it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAM SUPPLY PINS
# Their supply pins are M4 stripes across the whole macro; the M9 straps above
# drop to them through stacked vias. SRAMs in a row stand 0.072 um apart, so a
# halo at their sides would cover the neighbour's edge. A strap over such a gap
# then got no via to either SRAM, and the grid builder dropped it over both SRAM
# rows. The halo is therefore kept above and below only.
define_pdn_grid -name srams -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
    -halo "0 $::env(MACRO_HALO) 0 $::env(MACRO_HALO)"
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch 0.114

pdngen -failed_via_report $::env(FLOW_BUILD)/logs/pdn_failed_vias.rpt

# M8 STRAPS
# Horizontal M8 straps lie on rails of their own net, where they take the M8
# landings of that rail's stacked vias and so meet every M9 strap of the net.
# The grid builder takes those landings for obstructions and breaks such straps
# into pieces, so they are drawn here. Rails alternate VDD (odd row boundaries)
# and VSS (even ones). Over the SRAMs, a stack whose M8 landing comes within a
# strap's spacing, or reaches past its edge, is removed whole: the other net's
# would short, and the own net's leaves a notch that breaks M8 spacing. The
# SRAM's other supply pins keep their stacks.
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
set m8_layer [[ord::get_db_tech] findLayer M8]
set m8_width [expr {round(0.32 * $dbu)}]
set m8_rows 12
set m8_clear [expr {$m8_width / 2 + [$m8_layer findV55Spacing $m8_width 0]}]
set core [$block getCoreArea]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set m8_straps {}
for {set row 1} {$row * $row_step < [$core yMax]} {incr row $m8_rows} {
    lappend m8_straps VDD [expr {[$core yMin] + $row * $row_step}]
    set ground [expr {$row + $m8_rows / 2 + 1 - ($m8_rows / 2) % 2}]
    if {$ground * $row_step < [$core yMax]} {
        lappend m8_straps VSS [expr {[$core yMin] + $ground * $row_step}]
    }
}

set edge [expr {round(2.0 * $dbu)}]
set cleared 0
foreach {net_name y} $m8_straps {
    set top [expr {$y + $m8_width / 2}]
    set bottom [expr {$y - $m8_width / 2}]
    foreach stack_net {VDD VSS} {
        foreach swire [[$block findNet $stack_net] getSWires] {
            set stacks {}
            set parts {}
            foreach box [$swire getWires] {
                if {[$box getDX] > $edge || [$box getDY] > $edge || [$box yMax] <= $y - 2 * $m8_clear || [$box yMin] >= $y + 2 * $m8_clear} {
                    continue
                }
                set key [list [expr {([$box xMin] + [$box xMax]) / 20}] [expr {([$box yMin] + [$box yMax]) / 20}]]
                lappend parts $key $box
                set levels [lmap layer [box_layers $box] {$layer getRoutingLevel}]
                if {8 ni $levels || [$box yMax] <= $y - $m8_clear || [$box yMin] >= $y + $m8_clear} {
                    continue
                }
                if {$stack_net ne $net_name || [$box yMin] < $bottom || [$box yMax] > $top} {
                    dict set stacks $key 1
                }
            }
            foreach {key box} $parts {
                if {[dict exists $stacks $key]} {
                    odb::dbSBox_destroy $box
                    incr cleared
                }
            }
        }
    }
}

foreach {net_name y} $m8_straps {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $m8_layer [$core xMin] [expr {$y - $m8_width / 2}] [$core xMax] [expr {$y + $m8_width / 2}] STRIPE
}
puts "M8: [expr {[llength $m8_straps] / 2}] straps, $cleared stack shapes removed beside them"

# PINS CLEAR OF THE GRID
# The outermost rails lie on the die's edge, and the stacked vias from the M9
# straps to the north rail pass the M5 pins there, which the router takes as
# fixed and never reports. Stacks, and their landing shapes, within reach (um)
# of a signal pin are removed; the rail keeps its stacks further in. The
# rails' own via rows, which span the core, stay.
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
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getDX] > $edge || [$box getDY] > $edge || ([$box xMin] > [$die xMin] + $edge && [$box xMax] < [$die xMax] - $edge &&
                                  [$box yMin] > [$die yMin] + $edge && [$box yMax] < [$die yMax] - $edge)} {
                continue
            }
            foreach pin $pin_boxes {
                lassign $pin x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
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

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_stage
