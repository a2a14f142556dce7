if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "check_macros: FAIL, no DEF (usage: CHECK_DEF=DEF openroad -exit -no_init scripts/check_macros.tcl)"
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
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set halo 1.0          ;# um, as the floorplan cuts the rows
set channel_min 6.0   ;# um of free channel in front of a pin edge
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

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $ax2 > $bx1 && $ay1 < $by2 && $ay2 > $by1}]
}

proc box {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# A master's pin rectangle as placed, for the four orientations the rows allow
proc placed_rect {inst rect} {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lassign $rect rx1 ry1 rx2 ry2
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {$x0 + $rx1}] [expr {$y0 + $ry1}] [expr {$x0 + $rx2}] [expr {$y0 + $ry2}]] }
        MY { return [list [expr {$x0 + $width - $rx2}] [expr {$y0 + $ry1}] [expr {$x0 + $width - $rx1}] [expr {$y0 + $ry2}]] }
        MX { return [list [expr {$x0 + $rx1}] [expr {$y0 + $height - $ry2}] [expr {$x0 + $rx2}] [expr {$y0 + $height - $ry1}]] }
        R180 { return [list [expr {$x0 + $width - $rx2}] [expr {$y0 + $height - $ry2}] [expr {$x0 + $width - $rx1}] \
                           [expr {$y0 + $height - $ry1}]] }
    }
    error "[$inst getName]: orientation [$inst getOrient] not handled"
}

proc pin_rects {inst pin_name} {
    set rects {}
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend rects [list [[$geometry getTechLayer] getName] [placed_rect $inst [box $geometry]]]
        }
    }
    return $rects
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result [expr {[llength $macros] == 32}] "[llength $macros] macros, 32 wanted"
if {[llength $macros] == 0} {
    puts "check_macros: FAIL, no macro in $::env(CHECK_DEF)"
    exit 1
}

set unplaced [lmap inst $macros {expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? [continue] : [$inst getName]}}]
result [expr {[llength $unplaced] == 0}] "[llength $unplaced] macros not fixed in place [lrange $unplaced 0 3]"

# CORE AND GRID
# Origins on the site grid of the rows and every signal pin centred on an M4 track
# A core read from DEF is the rows' extent, which stops a row short of the
# south and north edges, where no row is kept. The lower macro row stands on
# the south edge, so the macros are held to the die instead.
set core [box [$block getCoreArea]]
lassign $core core_x core_y
set die [box [$block getDieArea]]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set m4 [$tech findLayer M4]
array set track {}
foreach y [[$block findTrackGrid $m4] getGridY] {
    set track($y) 1
}
set outside {}
set off_grid {}
set off_track {}
foreach inst $macros {
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < [lindex $die 0] || $y1 < [lindex $die 1] || $x2 > [lindex $die 2] || $y2 > [lindex $die 3]} {
        lappend outside [$inst getName]
    }
    if {($x1 - $core_x) % $site_width || ($y1 - $core_y) % $row_height} {
        lappend off_grid [format "%s (%.3f, %.3f)" [$inst getName] [um $x1] [um $y1]]
    }
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach rect [pin_rects $inst [$mterm getName]] {
            lassign $rect layer placed
            lassign $placed px1 py1 px2 py2
            if {$layer ne "M4" || ![info exists track([expr {($py1 + $py2) / 2}])]} {
                lappend off_track "[$inst getName]/[$mterm getName]"
            }
        }
    }
}
result [expr {[llength $outside] == 0}] "[llength $outside] macros outside the die [lrange $outside 0 3]"
result [expr {[llength $off_grid] == 0}] "[llength $off_grid] macros off the site and row grid [lrange $off_grid 0 3]"
result [expr {[llength $off_track] == 0}] "[llength $off_track] macro signal pins off the M4 tracks [lrange $off_track 0 3]"

# OVERLAPS
# With each other, the placement blockages and the routing obstructions (the keep-out)
set blocked {}
foreach blockage [$block getBlockages] {
    lappend blocked [list "placement blockage" [box [$blockage getBBox]]]
}
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    lappend blocked [list "[[$obstruction_box getTechLayer] getName] obstruction" [box $obstruction_box]]
}
set clashes {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set inst [lindex $macros $i]
    set inst_box [box [$inst getBBox]]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [lindex $macros $j]
        if {[overlap $inst_box [box [$other getBBox]]]} {
            lappend clashes "[$inst getName] and [$other getName]"
        }
    }
    foreach item $blocked {
        lassign $item kind blocked_box
        if {[overlap $inst_box $blocked_box]} {
            lappend clashes "[$inst getName] and a $kind"
        }
    }
}
result [expr {[llength $clashes] == 0}] "[llength $clashes] overlaps of macros [lrange $clashes 0 2]"

# ORIENTATION
# Pins on one side edge: MY puts them east and R0 west. Each pin edge faces a
# channel free of macros, and a bank's tag and first sharer face each other
# across one channel.
proc pin_side {inst} {
    return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}
set wrong {}
array set by_role {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong "[$inst getName] is [$inst getOrient]"
        continue
    }
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    set reach [expr {round($channel_min * $dbu)}]
    set front [expr {[pin_side $inst] eq "east" ? [list $x2 $y1 [expr {$x2 + $reach}] $y2] : \
                     [list [expr {$x1 - $reach}] $y1 $x1 $y2]}]
    if {[lindex $front 0] < [lindex $core 0] || [lindex $front 2] > [lindex $core 2]} {
        lappend wrong "[$inst getName] faces the core edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $front [box [$other getBBox]]]} {
            lappend wrong "[$inst getName] faces [$other getName]"
        }
    }
    if {[regexp {g_bank\\?\[([0-9]+)\\?\].*\.u_(tag|sharer0)\.} [$inst getName] -> bank role]} {
        set by_role($bank,$role) $inst
    }
}
set pairs 0
foreach key [array names by_role *,tag] {
    set bank [lindex [split $key ,] 0]
    if {![info exists by_role($bank,sharer0)]} {
        lappend wrong "bank $bank has no first sharer"
        continue
    }
    set tag $by_role($bank,tag)
    set sharer $by_role($bank,sharer0)
    lassign [box [$tag getBBox]] tx1 ty1 tx2 ty2
    lassign [box [$sharer getBBox]] sx1 sy1 sx2 sy2
    set facing [expr {([pin_side $tag] eq "east" && [pin_side $sharer] eq "west" && $tx2 < $sx1) ||
                      ([pin_side $tag] eq "west" && [pin_side $sharer] eq "east" && $sx2 < $tx1)}]
    set between [expr {$facing ? [list [expr {min($tx2, $sx2)}] [expr {max($ty1, $sy1)}] [expr {max($tx1, $sx1)}] \
                                       [expr {min($ty2, $sy2)}]] : {}}]
    foreach other $macros {
        if {$facing && $other ne $tag && $other ne $sharer && [overlap $between [box [$other getBBox]]]} {
            set facing 0
        }
    }
    if {$facing && $ty1 < $sy2 && $sy1 < $ty2} {
        incr pairs
    } else {
        lappend wrong "bank $bank: tag and first sharer do not face one channel"
    }
}
result [expr {[llength $wrong] == 0 && $pairs == 8}] \
    "$pairs banks with tag and first sharer facing, wrong: [llength $wrong] [lrange $wrong 0 3]"

# HALO
# No standard cell within the halo of a macro
set halo_dbu [expr {round($halo * $dbu)}]
set grown {}
foreach inst $macros {
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    lappend grown [list [expr {$x1 - $halo_dbu}] [expr {$y1 - $halo_dbu}] [expr {$x2 + $halo_dbu}] [expr {$y2 + $halo_dbu}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set inst_box [box [$inst getBBox]]
    foreach area $grown {
        if {[overlap $inst_box $area]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] [format "%d cells within %.1f um of a macro %s" [llength $intruders] $halo \
    [lrange $intruders 0 3]]

# SUPPLY CONNECTIONS
# Every power pin on VDD and every ground pin on VSS, macros, taps and scan cells included
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
    "[llength $unconnected] of $supply_pins supply pins off VDD or VSS [lrange $unconnected 0 3]"

# MACRO SUPPLY PINS
# Each M4 supply stripe of a macro is reached by a via of the grid on its own net.
set unreached {}
set stripes 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] eq "M4"} {
                    lappend vias [box $sbox]
                }
            }
        }
    }
    foreach inst $macros {
        set macro_box [box [$inst getBBox]]
        set near [lmap via $vias {expr {[overlap $via $macro_box] ? $via : [continue]}}]
        set missing 0
        foreach rect [pin_rects $inst $net_name] {
            lassign $rect layer placed
            incr stripes
            set reached 0
            foreach via $near {
                if {[overlap $via $placed]} {
                    set reached 1
                    break
                }
            }
            if {!$reached} {
                incr missing
            }
        }
        if {$missing} {
            lappend unreached "[$inst getName] $net_name ($missing stripes)"
        }
    }
}
result [expr {$stripes > 0 && [llength $unreached] == 0}] \
    "[llength $unreached] macro supply pins with stripes the grid does not reach, of $stripes stripes [lrange $unreached 0 2]"

if {$failures} {
    puts "check_macros: FAIL, $failures rules broken in $::env(CHECK_DEF)"
    exit 1
}
puts "check_macros: PASS, [llength $macros] macros, $supply_pins supply pins, $stripes macro supply stripes"
