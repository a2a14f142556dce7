set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

foreach name {TECH_LEF ABSTRACT_LEF CHECK_DEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "check_abstract: FAIL, no file in $name (usage: TECH_LEF=LEF ABSTRACT_LEF=LEF CHECK_DEF=DEF\
              \[CHECK_REPORT=RST\] openroad -exit -no_init scripts/check_abstract.tcl)"
        exit 1
    }
}
foreach name {KEEPOUT_LAYERS PIN_LAYER_NORTH PIN_LAYER_WEST DESIGN_NAME} {
    if {![info exists ::env($name)]} {
        puts "check_abstract: FAIL, $name is not set"
        exit 1
    }
}
set design $::env(DESIGN_NAME)

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect_text {rect} {
    lassign $rect x1 y1 x2 y2
    return "([um $x1], [um $y1]) ([um $x2], [um $y2])"
}

# ABSTRACT TEXT
# Every line of the abstract must be one that the database keeps, and every
# RECT must reach it, so that nothing the reader skipped goes unseen.
set lef_keywords {VERSION BUSBITCHARS DIVIDERCHAR UNITS DATABASE MACRO FOREIGN CLASS ORIGIN SIZE SYMMETRY
                  PIN DIRECTION USE SHAPE PORT LAYER RECT OBS END}
set lef_lines 0
set lef_rects 0
set lef_pin_lines 0
set file [open $::env(ABSTRACT_LEF)]
while {[gets $file line] >= 0} {
    incr lef_lines
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set word [lindex [split $line] 0]
    if {$word ni $lef_keywords} {
        fail "abstract line $lef_lines not understood: $line"
    } elseif {$word eq "RECT"} {
        if {![regexp {^RECT +-?[0-9.]+ +-?[0-9.]+ +-?[0-9.]+ +-?[0-9.]+ *;$} $line]} {
            fail "abstract line $lef_lines not understood: $line"
        }
        incr lef_rects
    } elseif {$word eq "PIN"} {
        incr lef_pin_lines
    }
}
close $file

# FRESH SESSION
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    puts "check_abstract: FAIL, $::env(ABSTRACT_LEF) holds no macro $design"
    exit 1
}

set db_rects [llength [$master getObstructions]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        incr db_rects [llength [$mpin getGeometry]]
    }
}
if {$db_rects != $lef_rects} {
    fail "the abstract has $lef_rects RECT lines, but $db_rects shapes were read"
}
if {[llength [$master getMTerms]] != $lef_pin_lines} {
    fail "the abstract has $lef_pin_lines PIN lines, but [llength [$master getMTerms]] pins were read"
}

# TOP WITH THE BLOCK PLACED
# The block sits off the top's origin, so that every comparison goes through
# the instance's transform.
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip top]
set inst [odb::dbInst_create $top $master u_$design]
$inst setOrient R0
$inst setLocation [expr {20 * $dbu}] [expr {10 * $dbu}]
$inst setPlacementStatus FIRM
set transform [$inst getTransform]
lassign [$transform getOffset] offset_x offset_y
set orient [$transform getOrient]
set bbox [$inst getBBox]
set outline [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]

# Maps a rectangle of the block's own frame into the top.
proc place {x1 y1 x2 y2} {
    set points {}
    foreach {x y} [list $x1 $y1 $x2 $y2] {
        switch $::orient {
            R0 { }
            MX { set y [expr {-$y}] }
            MY { set x [expr {-$x}] }
            R180 { lassign [list [expr {-$x}] [expr {-$y}]] x y }
            default { error "orientation $::orient is not handled" }
        }
        lappend points [expr {$x + $::offset_x}] [expr {$y + $::offset_y}]
    }
    lassign $points ax ay bx by
    return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# ROUTED DEF
# Pins, blockages and the supply straps are read. The other sections are
# passed over whole.
set skipped_sections {VIAS COMPONENTS NETS NONDEFAULTRULES PROPERTYDEFINITIONS REGIONS GROUPS}
set section ""
set def_lines 0
set def_dbu 0
set def_die {}
set def_pins [dict create]
set keepouts {}
set straps [dict create]
set def_overhangs [dict create]
set pin ""
set net ""
set number {(-?[0-9]+)}
set point "\\( $number $number \\)"
set wire_head {^(?:\+ ROUTED|NEW) (\S+) ([0-9]+) \+ SHAPE \S+ }
set file [open $::env(CHECK_DEF)]
while {[gets $file line] >= 0} {
    incr def_lines
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {$section in $skipped_sections} {
        if {$line eq "END $section"} {
            set section ""
        }
        continue
    }
    switch $section {
        "" {
            if {[regexp {^([A-Z]+) [0-9]+ ;$} $line -> name] && $name in [concat $skipped_sections PINS BLOCKAGES SPECIALNETS]} {
                set section $name
            } elseif {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;$} $line -> def_dbu]} {
            } elseif {[regexp "^DIEAREA $point $point ;\$" $line -> x1 y1 x2 y2]} {
                set def_die [list $x1 $y1 $x2 $y2]
            } elseif {![regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|ROW|TRACKS|GCELLGRID) .* ;$|^END DESIGN$} $line]} {
                fail "DEF line $def_lines not understood: $line"
            }
        }
        PINS {
            if {[regexp {^- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)$} $line -> pin pin_net special direction use]} {
                dict set def_pins $pin [dict create direction $direction use $use special [expr {$special ne ""}] shapes {}]
                set port_shapes {}
            } elseif {$line eq "+ PORT" && $pin ne ""} {
                set port_shapes {}
            } elseif {[regexp "^\\+ LAYER (\\S+) $point $point\$" $line -> layer x1 y1 x2 y2] && $pin ne ""} {
                lappend port_shapes [list $layer $x1 $y1 $x2 $y2]
            } elseif {[regexp "^\\+ (PLACED|FIXED|COVER) $point (\\S+)( ;)?\$" $line -> status x y pin_orient] && $pin ne ""} {
                if {$pin_orient ne "N"} {
                    fail "DEF pin $pin has orientation $pin_orient, which is not handled"
                }
                set shapes [dict get $def_pins $pin shapes]
                foreach shape $port_shapes {
                    lassign $shape layer x1 y1 x2 y2
                    lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
                dict set def_pins $pin shapes $shapes
                set port_shapes {}
            } elseif {$line eq "END PINS"} {
                set section ""
            } else {
                fail "DEF line $def_lines not understood: $line"
            }
        }
        BLOCKAGES {
            if {[regexp "^- PLACEMENT RECT $point $point ;\$" $line -> x1 y1 x2 y2]} {
                lappend keepouts [list $x1 $y1 $x2 $y2]
            } elseif {[regexp "^- LAYER \\S+ RECT $point $point ;\$" $line]} {
            } elseif {$line eq "END BLOCKAGES"} {
                set section ""
            } else {
                fail "DEF line $def_lines not understood: $line"
            }
        }
        SPECIALNETS {
            if {[regexp {^- (\S+)( \( \S+ \S+ \))* \+ USE (POWER|GROUND)$} $line -> net]} {
            } elseif {[regexp "$wire_head$point \\( (-?\[0-9\]+|\\*) (-?\[0-9\]+|\\*) \\)( ;)?\$" $line -> layer width x1 y1 x2 y2]} {
                if {$x2 eq "*"} {
                    set x2 $x1
                }
                if {$y2 eq "*"} {
                    set y2 $y1
                }
                set half [expr {$width / 2}]
                if {$x1 == $x2} {
                    set rect [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
                } elseif {$y1 == $y2} {
                    set rect [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
                } else {
                    fail "DEF line $def_lines is a diagonal wire: $line"
                    continue
                }
                if {$layer eq "M9"} {
                    dict lappend straps $net $rect
                }
                lassign $rect rx1 ry1 rx2 ry2
                lassign $def_die dx1 dy1 dx2 dy2
                set beyond [expr {max($dx1 - $rx1, $dy1 - $ry1, $rx2 - $dx2, $ry2 - $dy2)}]
                if {$beyond > 0 && (![dict exists $def_overhangs $layer] || $beyond > [dict get $def_overhangs $layer])} {
                    dict set def_overhangs $layer $beyond
                }
            } elseif {[regexp "$wire_head$point \\S+( ;)?\$" $line]} {
            } elseif {$line eq "END SPECIALNETS"} {
                set section ""
            } else {
                fail "DEF line $def_lines not understood: $line"
            }
        }
    }
}
close $file
if {$section ne ""} {
    fail "DEF ends inside $section"
}
dict for {layer most} $def_overhangs {
    fail "DEF: $layer supply wires reach [um $most] um beyond the die"
}
if {$def_dbu != $dbu} {
    fail "DEF has $def_dbu units a micron, the abstract $dbu"
}
if {[llength $def_die] != 4} {
    fail "DEF has no DIEAREA"
    set def_die {0 0 0 0}
}
if {[llength $keepouts] != 1} {
    fail "DEF has [llength $keepouts] placement blockages, where the keep-out is one"
    set keepouts [list {0 0 0 0}]
}
lassign $def_die die_x die_y die_x2 die_y2
if {$die_x2 - $die_x != [$master getWidth] || $die_y2 - $die_y != [$master getHeight]} {
    fail "the abstract is [um [$master getWidth]] x [um [$master getHeight]] um, the DEF's die [um [expr {$die_x2 - $die_x}]] x [um [expr {$die_y2 - $die_y}]] um"
}

# Maps a rectangle of the DEF into the top, through the block's frame.
proc place_def {x1 y1 x2 y2} {
    global die_x die_y
    return [place [expr {$x1 - $die_x}] [expr {$y1 - $die_y}] [expr {$x2 - $die_x}] [expr {$y2 - $die_y}]]
}
set keepout [place_def {*}[lindex $keepouts 0]]

# SHAPES OF THE ABSTRACT IN THE TOP
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [place [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[place [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    dict set lef_pins [$mterm getName] [dict create type [$mterm getSigType] direction [$mterm getIoType] shapes $shapes]
}

proc union {rects} {
    set result [odb::newSetFromRect 0 0 0 0]
    foreach rect $rects {
        set result [odb::orSet $result [odb::newSetFromRect {*}$rect]]
    }
    return $result
}

proc area {set} {
    set total 0.0
    foreach rect [odb::getRectangles $set] {
        set total [expr {$total + double([$rect dx]) * [$rect dy]}]
    }
    return [expr {$total / $::dbu / $::dbu}]
}

proc reach {set} {
    global outline
    lassign $outline x1 y1 x2 y2
    set most 0
    foreach rect [odb::getRectangles $set] {
        set most [expr {max($most, $x1 - [$rect xMin], [$rect xMax] - $x2, $y1 - [$rect yMin], [$rect yMax] - $y2)}]
    }
    return $most
}

proc same_set {a b} {
    return [expr {[area [odb::subtractSet $a $b]] == 0 && [area [odb::subtractSet $b $a]] == 0}]
}

# LAYERS
# What the top may use over the block, layer by layer. A shape beyond the
# outline, or an obstruction over any part of a pin on the pin's layer, fails.
set rules [dict create M5 obstructed M6 obstructed M7 obstructed M8 {obstructed or pins} M9 {supply pins}]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "IMPLANT" || [$layer getName] in $::env(KEEPOUT_LAYERS)} {
        dict set rules [$layer getName] {open over the keep-out}
    }
}
set expected_text [dict create \
    obstructed "obstructed" \
    {obstructed or pins} "obstructed or supply pins" \
    {supply pins} "straps as VDD and VSS pins" \
    {open over the keep-out} "open over the keep-out only" \
    empty "nothing drawn"]

set outline_set [odb::newSetFromRect {*}$outline]
set keepout_set [odb::newSetFromRect {*}$keepout]
set block_area [area $outline_set]
set rows {}
set overhangs {}
set pins_under_obstruction {}
set blank_layers {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set rule empty
    if {[dict exists $rules $name]} {
        set rule [dict get $rules $name]
    }
    set obstruction_rects {}
    if {[dict exists $obstructions $name]} {
        set obstruction_rects [dict get $obstructions $name]
    }
    set signal_rects {}
    set supply_rects [dict create]
    dict for {pin_name pin} $lef_pins {
        foreach shape [dict get $pin shapes] {
            if {[lindex $shape 0] ne $name} {
                continue
            }
            if {[dict get $pin type] in {POWER GROUND}} {
                dict lappend supply_rects $pin_name [lrange $shape 1 end]
            } else {
                lappend signal_rects [lrange $shape 1 end]
            }
        }
    }
    set supply_all [concat {*}[dict values $supply_rects]]
    if {$rule eq "empty" && [llength $obstruction_rects] + [llength $signal_rects] + [llength $supply_all] == 0} {
        lappend blank_layers $name
        continue
    }

    set obstruction_set [union $obstruction_rects]
    set supply_set [union $supply_all]
    set covered [odb::orSet [odb::orSet $obstruction_set $supply_set] [union $signal_rects]]
    set open [odb::subtractSet $outline_set $covered]
    set beyond [odb::subtractSet $covered $outline_set]
    set open_area [area $open]
    set obstructed_pct [expr {100.0 * [area [odb::andSet $obstruction_set $outline_set]] / $block_area}]
    if {[area $beyond] > 0} {
        dict set overhangs $name [reach $beyond]
        fail "$name: abstract shapes reach [um [reach $beyond]] um beyond the outline"
    }

    set covered_pins 0
    dict for {pin_name pin} $lef_pins {
        foreach shape [dict get $pin shapes] {
            if {[lindex $shape 0] eq $name && [area [odb::andSet $obstruction_set [odb::newSetFromRect {*}[lrange $shape 1 end]]]] > 0} {
                incr covered_pins
                if {$covered_pins <= 5} {
                    fail "$name: pin $pin_name at [rect_text [lrange $shape 1 end]] lies under an obstruction"
                }
            }
        }
    }
    if {$covered_pins > 0} {
        dict set pins_under_obstruction $name $covered_pins
        fail "$name: $covered_pins pin shapes lie under an obstruction"
    }

    set ok 1
    switch $rule {
        {open over the keep-out} {
            set ok [same_set $open $keepout_set]
            set open_text [expr {$ok ? "keep-out only" : [format "%.3f um2" $open_area]}]
        }
        obstructed -
        {obstructed or pins} {
            set ok [expr {$open_area == 0}]
            set open_text [expr {$ok ? "none" : [format "%.3f um2" $open_area]}]
        }
        {supply pins} {
            foreach supply {VDD VSS} {
                set lef_straps {}
                if {[dict exists $supply_rects $supply]} {
                    set lef_straps [lsort [dict get $supply_rects $supply]]
                }
                set def_straps {}
                if {[dict exists $straps $supply]} {
                    foreach rect [dict get $straps $supply] {
                        lappend def_straps [place_def {*}$rect]
                    }
                }
                set def_straps [lsort $def_straps]
                if {[llength $def_straps] == 0 || $lef_straps ne $def_straps} {
                    fail "$name: $supply has [llength $lef_straps] pin shapes in the abstract and [llength $def_straps] straps in the DEF, not the same"
                    set ok 0
                }
            }
            set open_text [expr {$open_area == 0 ? "none" : [format "%.1f%% of the block" [expr {100.0 * $open_area / $block_area}]]}]
        }
        empty {
            set ok 0
            set open_text "all"
        }
    }
    if {!$ok} {
        fail "$name: not [dict get $expected_text $rule]"
    }

    set pins_text {}
    foreach supply [lsort [dict keys $supply_rects]] {
        lappend pins_text "$supply [llength [dict get $supply_rects $supply]]"
    }
    if {[llength $signal_rects] > 0} {
        lappend pins_text "signal [llength $signal_rects]"
    }
    lappend rows [list $name [string tolower [$layer getType]] [format %.1f $obstructed_pct] \
        [expr {$pins_text eq "" ? "none" : [join $pins_text ", "]}] $open_text \
        [dict get $expected_text $rule] [expr {$ok ? "ok" : "FAIL"}]]
}

# SIGNAL PINS
# Each pin of the abstract against the routed DEF, by name, direction, layer and
# shape, and each on the side that its layer belongs to.
set side_layers [dict create north $::env(PIN_LAYER_NORTH) west $::env(PIN_LAYER_WEST)]
set compared 0
set differences 0
set sides [dict create]
set lef_signal [lsort [dict keys [dict filter $lef_pins script {pin_name pin} {expr {[dict get $pin type] ni {POWER GROUND}}}]]]
set def_signal [lsort [dict keys [dict filter $def_pins script {pin_name pin} {expr {![dict get $pin special]}}]]]
foreach pin_name $lef_signal {
    if {$pin_name ni $def_signal} {
        fail "pin $pin_name is in the abstract but not in the DEF"
        incr differences
    }
}
foreach pin_name $def_signal {
    if {$pin_name ni $lef_signal} {
        fail "pin $pin_name is in the DEF but not in the abstract"
        incr differences
        continue
    }
    incr compared
    set lef_pin [dict get $lef_pins $pin_name]
    set def_pin [dict get $def_pins $pin_name]
    set def_shapes {}
    foreach shape [dict get $def_pin shapes] {
        lappend def_shapes [list [lindex $shape 0] {*}[place_def {*}[lrange $shape 1 end]]]
    }
    set lef_shapes [lsort [dict get $lef_pin shapes]]
    set def_shapes [lsort $def_shapes]
    if {$lef_shapes ne $def_shapes} {
        fail "pin $pin_name: abstract $lef_shapes, DEF $def_shapes (top coordinates)"
        incr differences
        continue
    }
    if {[dict get $lef_pin direction] ne [dict get $def_pin direction]} {
        fail "pin $pin_name: direction [dict get $lef_pin direction] in the abstract, [dict get $def_pin direction] in the DEF"
        incr differences
    }
    if {[llength $lef_shapes] != 1} {
        fail "pin $pin_name has [llength $lef_shapes] shapes, where one is expected"
        continue
    }
    lassign [lindex $lef_shapes 0] layer x1 y1 x2 y2
    lassign $outline ox1 oy1 ox2 oy2
    set touching {}
    foreach {side edge} [list west [expr {$x1 == $ox1}] east [expr {$x2 == $ox2}] south [expr {$y1 == $oy1}] north [expr {$y2 == $oy2}]] {
        if {$edge} {
            lappend touching $side
        }
    }
    if {[llength $touching] != 1} {
        fail "pin $pin_name at [rect_text [lrange [lindex $lef_shapes 0] 1 end]] lies on no single edge ($touching)"
        continue
    }
    set side [lindex $touching 0]
    if {![dict exists $side_layers $side] || [dict get $side_layers $side] ne $layer} {
        fail "pin $pin_name is on the $side edge on $layer"
    }
    dict incr sides "$side $layer"
}

# TOP-LEVEL GRID
# The top's grid is drawn over the placed block as a chip team would draw it:
# Pad straps of both nets across the block, with V9 vias down to every M9
# strap of the abstract that they cross. Every supply pin shape must then carry
# at least one via, and no via may land on an obstruction of the block, which
# the grid generator does not look at.
set top_margin [expr {20 * $dbu}]
set top_area [odb::Rect]
$top_area init 0 0 [expr {[$bbox xMax] + $top_margin}] [expr {[$bbox yMax] + $top_margin}]
$top setDieArea $top_area
$top setCoreArea $top_area
foreach {supply type} {VDD POWER VSS GROUND} {
    set top_net [odb::dbNet_create $top $supply]
    $top_net setSpecial
    $top_net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Pad -width 2.0 -pitch 20.0 -spacing 8.0 -offset 2.0
define_pdn_grid -name block -macro -instances u_$design -voltage_domains CORE
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

set top_vias 0
set reached [dict create]
set landings [dict create]
set strap_layer [$tech findLayer M9]
foreach supply {VDD VSS} {
    foreach swire [[$top findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            incr top_vias
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] via_x via_y
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $strap_layer} {
                    dict lappend landings $supply [list [expr {[$shape xMin] + $via_x}] [expr {[$shape yMin] + $via_y}] \
                        [expr {[$shape xMax] + $via_x}] [expr {[$shape yMax] + $via_y}]]
                }
            }
        }
    }
}
set m9_obstructions [odb::newSetFromRect 0 0 0 0]
if {[dict exists $obstructions M9]} {
    set m9_obstructions [union [dict get $obstructions M9]]
}
set supply_shapes 0
set unreached 0
set covered_vias 0
foreach supply {VDD VSS} {
    if {![dict exists $lef_pins $supply]} {
        fail "the abstract has no $supply pin"
        continue
    }
    set supply_landings {}
    if {[dict exists $landings $supply]} {
        set supply_landings [dict get $landings $supply]
    }
    foreach shape [dict get $lef_pins $supply shapes] {
        incr supply_shapes
        set pin_set [odb::newSetFromRect {*}[lrange $shape 1 end]]
        set count 0
        foreach landing $supply_landings {
            if {[area [odb::subtractSet [odb::newSetFromRect {*}$landing] $pin_set]] == 0} {
                incr count
                if {[area [odb::andSet $m9_obstructions [odb::newSetFromRect {*}$landing]]] > 0} {
                    incr covered_vias
                    if {$covered_vias <= 5} {
                        fail "top grid: a $supply via at [rect_text $landing] lands on an M9 obstruction"
                    }
                }
            }
        }
        if {$count == 0} {
            incr unreached
            if {$unreached <= 5} {
                fail "top grid: $supply pin shape at [rect_text [lrange $shape 1 end]] on [lindex $shape 0] is not reached"
            }
        }
        dict incr reached $supply [expr {$count > 0}]
    }
}
if {$top_vias == 0} {
    fail "top grid: no via was placed onto the block"
}
if {$covered_vias > 0} {
    fail "top grid: $covered_vias of $top_vias vias land on an M9 obstruction of the block"
}
if {$unreached > 0} {
    fail "top grid: $unreached of $supply_shapes supply pin shapes are not reached"
}

# REPORT
set result [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
puts "check_abstract: $result, $compared signal pins compared, $differences differ, [llength $failures] failures"
if {![info exists ::env(CHECK_REPORT)] || $::env(CHECK_REPORT) eq ""} {
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc table {header rows} {
    set text ".. list-table::\n   :header-rows: 1\n\n"
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
            set first 0
        }
    }
    return $text
}

set commit [expr {[info exists ::env(LAYOUT_COMMIT)] ? $::env(LAYOUT_COMMIT) : "unknown"}]
set text "Abstract check\n==============\n\n"
append text "This file is generated by ``scripts/check_abstract.tcl`` (``make check_abstract``) from the layout at\n"
append text "commit $commit. Do not edit it by hand.\n\n"
append text "The abstract ``[file tail $::env(ABSTRACT_LEF)]`` ($lef_lines lines, $lef_pin_lines pins, $lef_rects shapes) was\n"
append text "read with the technology LEF ``[file tail $::env(TECH_LEF)]`` in a fresh layout session. An empty top\n"
append text "placed the block as ``u_$design`` at ([um $offset_x], [um $offset_y]) um, $orient, and every shape was\n"
append text "taken into the top's coordinates. The routed DEF ``[file tail $::env(CHECK_DEF)]`` ($def_lines lines)\n"
append text "gave the signal pins, the keep-out (the placement blockage at [rect_text [lindex $keepouts 0]] um in the\n"
append text "block), the supply wires on every layer, held to the die, and the M9 straps of ``VDD`` and ``VSS``. Its\n"
append text "vias, components, rules and signal nets were passed over. ``make check_outline`` holds every shape of the\n"
append text "routed GDS, the cells' own included, to the die.\n\n"
append text "Result: **$result**, with [llength $failures] failures.\n\n"

append text "Layers\n------\n\n"
append text "The share obstructed is of the block's area. The abstract draws nothing on [join $blank_layers {, }],\n"
append text "which are left out.\n\n"
append text [table {layer type {obstructed (%)} pins {open to the top} expected result} $rows]
append text "\n"
if {[dict size $overhangs] > 0} {
    set reaches {}
    dict for {name most} $overhangs {
        lappend reaches "$name [um $most]"
    }
    append text "Shapes of the abstract reach beyond the block's outline on these layers, by at most (um):\n"
    append text "[join $reaches {, }].\n\n"
}
if {[dict size $def_overhangs] > 0} {
    set reaches {}
    dict for {name most} $def_overhangs {
        lappend reaches "$name [um $most]"
    }
    append text "Supply wires of the routed DEF reach beyond the die on these layers, by at most (um):\n"
    append text "[join $reaches {, }].\n\n"
}
dict for {name count} $pins_under_obstruction {
    append text "On $name, $count pin shapes lie under the abstract's own obstruction.\n\n"
}

append text "Top-level grid\n--------------\n\n"
append text "In the same session the top drew Pad straps of ``VDD`` and ``VSS``, 2 um wide at a 20 um pitch, across\n"
append text "the block and connected them with V9 vias to every M9 strap of the abstract that they cross. It placed\n"
append text "$top_vias vias. Each supply pin shape needs at least one, and none may land on an M9 obstruction.\n\n"
set grid_rows {}
foreach supply {VDD VSS} {
    set shapes 0
    if {[dict exists $lef_pins $supply]} {
        set shapes [llength [dict get $lef_pins $supply shapes]]
    }
    set hit [expr {[dict exists $reached $supply] ? [dict get $reached $supply] : 0}]
    set vias [expr {[dict exists $landings $supply] ? [llength [dict get $landings $supply]] : 0}]
    lappend grid_rows [list $supply $shapes $hit $vias]
}
append text [table {net {pin shapes} reached vias} $grid_rows]
append text "\n$covered_vias vias land on an M9 obstruction.\n\n"

append text "Signal pins\n-----------\n\n"
append text "$compared signal pins of the abstract were compared with the routed DEF by name, direction, layer and\n"
append text "shape, in the top's coordinates, and $differences differ.\n\n"
set side_rows {}
foreach key [lsort [dict keys $sides]] {
    lappend side_rows [list {*}$key [dict get $sides $key]]
}
append text [table {edge layer pins} $side_rows]

append text "\nOn a bad input\n--------------\n\n"
append text "Release 1.0's abstract and routed DEF fail the check with 36 failures, among them these lines:\n\n"
append text "::\n\n"
foreach line {
    "FAIL DEF: M7 supply wires reach 0.027 um beyond the die"
    "FAIL M5: abstract shapes reach 0.027 um beyond the outline"
    "FAIL M5: 588 pin shapes lie under an obstruction"
    "FAIL M4: 143 pin shapes lie under an obstruction"
    "FAIL M9: 115 pin shapes lie under an obstruction"
    "FAIL top grid: a VDD via at (341.601, 251.000) (343.400, 253.000) lands on an M9 obstruction"
    "FAIL top grid: 1495 of 1495 vias land on an M9 obstruction of the block"
    "check_abstract: FAIL, 731 signal pins compared, 0 differ, 36 failures"
} {
    append text "   $line\n"
}
append text "\nRelease 1.0's GDS fails ``make check_outline`` on 20 layers, cells' layers among them:\n\n"
append text "::\n\n"
foreach line {
    "FAIL 50/0 M5 drawing: shapes past the die by (um) south 0.027, north 0.027"
    "FAIL 10/0 GCut drawing: shapes past the die by (um) south 0.022, north 0.022"
    "FAIL 3/251 P_SUB pin: shapes past the die by (um) south 0.063"
    "check_outline: FAIL, 47 layers of final.gds against the die (0.000, 0.000) (325.134, 260.280) um, 20 with shapes past it"
} {
    append text "   $line\n"
}
if {[llength $failures] > 0} {
    append text "\nFailures\n--------\n\n"
    foreach failure [lrange $failures 0 49] {
        append text "- $failure\n"
    }
    if {[llength $failures] > 50} {
        append text "- and [expr {[llength $failures] - 50}] more\n"
    }
}
set file [open $::env(CHECK_REPORT) w]
puts -nonewline $file $text
close $file
puts "check_abstract: report in $::env(CHECK_REPORT)"
exit [expr {$result eq "PASS" ? 0 : 1}]
