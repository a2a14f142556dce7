if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "check_floorplan: FAIL, no DEF (usage: CHECK_DEF=DEF SCAN_CHAIN_FILE=FILE openroad -exit -no_init scripts/check_floorplan.tcl)"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc result {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

proc overlaps {x1 y1 x2 y2 box} {
    lassign $box bx1 by1 bx2 by2
    return [expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]

# Rows of 0.27 um and sites of 0.054 um move the ratio by under 0.1%.
result [expr {abs($aspect / 1.25 - 1.0) < 0.005}] [format "aspect ratio %.4f (%.3f x %.3f um), 1.25 wanted" \
    $aspect $width $height]

# KEEP-OUT
# 30 x 30 um, centred at 40% of the width and 55% of the height from the south-west corner.
set centre_x [expr {[$die xMin] + 0.40 * [$die dx]}]
set centre_y [expr {[$die yMin] + 0.55 * [$die dy]}]
set half [expr {15.0 * $dbu}]
set keepout [list [expr {round($centre_x - $half)}] [expr {round($centre_y - $half)}] \
                  [expr {round($centre_x + $half)}] [expr {round($centre_y + $half)}]]
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([$box xMin] - [lindex $keepout 0]) <= $dbu / 2 && abs([$box yMin] - [lindex $keepout 1]) <= $dbu / 2 &&
        abs([um [expr {[$box xMax] - [$box xMin]}]] - 30.0) < 0.5 &&
        abs([um [expr {[$box yMax] - [$box yMin]}]] - 30.0) < 0.5} {
        set blocked 1
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
result $blocked [format "placement blockage over the keep-out at (%.2f, %.2f) um" [um [lindex $keepout 0]] \
    [um [lindex $keepout 1]]]

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer {M1 M2 M3 M4} {
    if {$layer ni $obstructed} {
        lappend missing $layer
    }
}
result [expr {[llength $missing] == 0}] "routing obstructions on M1 to M4 over the keep-out (missing: $missing)"

set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
        lappend intruders [$inst getName]
    }
}
result [expr {[llength $intruders] == 0}] "[llength $intruders] instances in the keep-out [lrange $intruders 0 4]"

# UTILIZATION
# Cells with taps plus macros, over the core less the keep-out. The outline is sized for 62% with taps and scan flops
# counted, and rounding it to rows and sites takes under one point. Port, repair, tree and hold buffers add a few
# points after that, so more than 66% means the netlist has outgrown the frozen outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - 900.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
result [expr {$utilization >= 61.0 && $utilization <= 66.0}] [format \
    "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), 61 to 66%% wanted" \
    $utilization $cell_area $macro_area $free_area]

# PIN SIDES
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(mesh_|core_clk$|core_rst_n$)} $name]} {
        set side north
    } elseif {[regexp {^(cfg_|scan_|test_mode$)} $name]} {
        set side west
    } else {
        lappend wrong "$name (no side rule)"
        continue
    }
    incr pins
    set box [$bterm getBBox]
    set on_side [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box xMin] == [$die xMin]}]
    if {!$on_side} {
        lappend wrong "$name (not $side)"
    }
}
result [expr {[llength $wrong] == 0 && $pins > 0}] "$pins pins on their sides, wrong: [lrange $wrong 0 4]"

# MACRO ORIENTATION
# Macros stand in rows of columns. Their pins are on one side edge, so west to east the columns alternate MY and R0,
# and every MY column faces the R0 column east of it across a channel.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
set rows {}
set row_top ""
foreach inst $macros {
    set box [$inst getBBox]
    if {$row_top eq "" || [$box yMin] >= $row_top} {
        lappend rows {}
        set row_top [$box yMax]
    }
    set row_top [expr {max($row_top, [$box yMax])}]
    lset rows end [concat [lindex $rows end] [list $inst]]
}
set bad {}
foreach row $rows {
    set columns [lsort -integer -unique [lmap inst $row {[$inst getBBox] xMin}]]
    foreach inst $row {
        set column [lsearch $columns [[$inst getBBox] xMin]]
        set wanted [expr {$column % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} {
            lappend bad "[$inst getName] [$inst getOrient]"
        }
    }
    if {[llength $columns] % 2} {
        lappend bad "a row of [llength $columns] columns"
    }
}
result [expr {[llength $macros] > 0 && [llength $bad] == 0}] \
    "[llength $macros] macros in [llength $rows] rows as facing MY and R0 pairs, wrong: [lrange $bad 0 4]"

# ROUTING LAYERS
# Signal wires stay on M1 to M7, and none on M1 to M4 crosses the keep-out.
proc routing_level {layer} {
    return [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
}

set high {}
set crossing {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    set layer NULL
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
            $opcode == $odb::dbWireDecoder_SHORT} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            set level [routing_level $layer]
            if {$level > 7} {
                lappend high [$net getName]
            }
            if {$last ne "" && $level >= 1 && $level <= 4} {
                lassign $last x1 y1
                lassign $point x2 y2
                if {[overlaps [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2) + 1}] \
                        [expr {max($y1, $y2) + 1}] $keepout]} {
                    lappend crossing [$net getName]
                }
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layer [$via getTopLayer]
            if {[routing_level $layer] > 7} {
                lappend high [$net getName]
            }
            if {[routing_level [$via getBottomLayer]] <= 4 && $last ne ""} {
                lassign $last x y
                if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $keepout]} {
                    lappend crossing [$net getName]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[routing_level [$box getTechLayer]] > 7} {
                lappend high [$bterm getName]
            }
        }
    }
}
set high [lsort -unique $high]
set crossing [lsort -unique $crossing]
result [expr {[llength $high] == 0}] "[llength $high] signal nets or pins above M7 [lrange $high 0 4] ($routed nets routed)"
result [expr {[llength $crossing] == 0}] "[llength $crossing] signal nets on M1 to M4 in the keep-out [lrange $crossing 0 4]"

set rails {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layer [$via getBottomLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            if {[routing_level $layer] <= 4 && [overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $keepout]} {
                lappend rails [format "%s %s (%.2f %.2f %.2f %.2f)" [$net getName] [$layer getName] [um [$sbox xMin]] \
                    [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
            }
        }
    }
}
result [expr {[llength $rails] == 0}] "[llength $rails] supply shapes on M1 to M4 in the keep-out [lrange $rails 0 2]"

# SCAN CHAINS
# Stitched once scan_in[0] reaches a scan flop. The chain file then gives each chain's flops.
set stitched 0
set scan_in [$block findBTerm {scan_in[0]}]
# Port and hold buffers may stand between the port and the first flop.
set nets {}
if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set nets [list [$scan_in getNet]]
}
for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match SDF* [$master getName]]} {
                set stitched 1
            } elseif {[string match BUF* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set nets $next
}
if {!$stitched} {
    puts "--   scan chains not stitched yet"
} elseif {![info exists ::env(SCAN_CHAIN_FILE)] || ![file exists $::env(SCAN_CHAIN_FILE)]} {
    result 0 "chains are stitched, but SCAN_CHAIN_FILE names no chain definition"
} else {
    array set length {}
    array set place_of {}
    set chain_file [open $::env(SCAN_CHAIN_FILE)]
    while {[gets $chain_file line] >= 0} {
        if {[string match #* [string trim $line]] || [string trim $line] eq ""} {
            continue
        }
        lassign $line chain position instance
        incr length($chain)
        set place_of($instance) [list $chain $position]
    }
    close $chain_file
    set counts [lmap chain [array names length] { set length($chain) }]
    set chains [llength $counts]
    set mean [expr {$chains ? double([tcl::mathop::+ {*}$counts]) / $chains : 0.0}]
    set longest [expr {$chains ? [tcl::mathfunc::max {*}$counts] : 0}]
    result [expr {$chains == 16}] "$chains scan chains, 16 wanted"
    result [expr {$chains > 0 && $longest <= 1.1 * $mean}] [format \
        "longest chain %d flops, mean %.1f, 110%% of the mean allowed" $longest $mean]

    # Synchronizer stages are known by name (stage1, stage2): the second follows the
    # first on its chain, so no chain ends on a first stage.
    set synchronizers 0
    set split {}
    foreach instance [array names place_of {*.stage1$*}] {
        incr synchronizers
        regexp {^(.*\.stage)1(\$.*)$} $instance -> stem suffix
        lassign $place_of($instance) chain position
        set next [array names place_of "[string map {[ \\[ ] \\] * \\* ? \\?} $stem]2\$*"]
        if {[llength $next] != 1 || $place_of([lindex $next 0]) ne [list $chain [expr {$position + 1}]]} {
            lappend split $instance
        }
    }
    result [expr {$synchronizers > 0 && [llength $split] == 0}] \
        "$synchronizers synchronizers with their second stage right after the first, split: $split"
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures rules broken in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: PASS, $::env(CHECK_DEF)"
