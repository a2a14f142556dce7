set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(VIEWS_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# OBSTRUCTIONS
# The top sees M1 to M8 as taken over the whole block, except M1 to M4 and the
# implants over the keep-out, which stay open for the tile's monitor. These
# obstructions and the supply pins below live in this session only, and the
# database is never written.

# Obstructs a layer over the die, around the keep-out if asked.
proc obstruct {name around_keepout} {
    global block tech die keepout
    set layer [$tech findLayer $name]
    if {!$around_keepout} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        return
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$keepout xMin] [$die yMax]
    odb::dbObstruction_create $block $layer [$keepout xMax] [$die yMin] [$die xMax] [$die yMax]
    odb::dbObstruction_create $block $layer [$keepout xMin] [$die yMin] [$keepout xMax] [$keepout yMin]
    odb::dbObstruction_create $block $layer [$keepout xMin] [$keepout yMax] [$keepout xMax] [$die yMax]
}

foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
        obstruct [$layer getName] 1
    }
}
foreach name $::env(KEEPOUT_LAYERS) {
    obstruct $name 1
}
foreach name {M5 M6 M7} {
    obstruct $name 0
}

# The M8 straps, 0.06 um apart, leave no track between them. As pins they would
# still leave the bands at the die's edges open, and invite the top to feed the
# block on M8, away from the M9 feed points that its IR drop assumes. M8 is
# therefore obstructed over the whole die, and the supply pins stay on M9.
obstruct M8 0

# SUPPLY PINS
# The supply pins are the M9 straps, where the chip's bumps feed the block. The
# grid leaves only slivers at the die's edge as pins.
set strap_layer [$tech findLayer M9]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
        $term setIoType INOUT
        $term setSigType $type
    }
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
                odb::dbBox_create $pin $strap_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr straps
            }
        }
    }
    if {$straps == 0} {
        error "$name has no M9 strap for a supply pin"
    }
    $pin setPlacementStatus FIRM
    puts "$name: $straps M9 straps as pins"
}

# ABSTRACT
write_abstract_lef $views/$design.lef

# PINS CLEAR OF THE OBSTRUCTIONS
# The writer merges every shape of a layer into its obstruction, pins and the
# wires on them included, so each pin ends up under it. Its OBS section is
# therefore rewritten, with every pin's shape cut out of the obstruction on the
# pin's layer. On M9 the obstruction also keeps the wide-metal spacing from the
# straps, so that a via of the top can land anywhere on a strap, and what is
# left are the bands at the west and east edges, which take no supply pin.
proc rects_text {set} {
    set text {}
    foreach rect [odb::getRectangles $set] {
        lappend text [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
            {expr {double($value) / $::dbu}}]]
    }
    return $text
}

set dbu [$block getDbUnitsPerMicron]
set file [open $views/$design.lef]
set lines [split [read $file] "\n"]
close $file
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
    error "no OBS section in $views/$design.lef"
}

set obstructions [dict create]
set layer_name ""
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 1}]] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer_name]} {
        if {![dict exists $obstructions $layer_name]} {
            dict set obstructions $layer_name [odb::newSetFromRect 0 0 0 0]
        }
    } elseif {[regexp {^\s*RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} $line -> x1 y1 x2 y2] && $layer_name ne ""} {
        set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        dict set obstructions $layer_name [odb::orSet [dict get $obstructions $layer_name] [odb::newSetFromRect {*}$rect]]
    } else {
        error "OBS line not understood: $line"
    }
}

set pin_sets [dict create]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {![dict exists $pin_sets $name]} {
                dict set pin_sets $name [odb::newSetFromRect 0 0 0 0]
            }
            dict set pin_sets $name [odb::orSet [dict get $pin_sets $name] \
                [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}

set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set strap_width 0
foreach rect [odb::getRectangles [dict get $pin_sets M9]] {
    set strap_width [expr {max($strap_width, min([$rect dx], [$rect dy]))}]
}
set wide [$strap_layer findV55Spacing $strap_width [$die dy]]
dict set obstructions M9 [odb::subtractSet $die_set [odb::bloatSet [dict get $pin_sets M9] $wide]]

set obs_lines {}
dict for {name set} $obstructions {
    if {[dict exists $pin_sets $name]} {
        set set [odb::subtractSet $set [dict get $pin_sets $name]]
    }
    set rects [rects_text $set]
    if {[llength $rects] > 0} {
        lappend obs_lines "    LAYER $name ;" {*}$rects
    }
}
set lines [concat [lrange $lines 0 $obs_start] $obs_lines [lrange $lines $obs_end end]]
set file [open $views/$design.lef w]
puts -nonewline $file [join $lines "\n"]
close $file
puts [format "abstract: pins cut out of the obstructions, M9 kept %.3f um from its pins" [expr {double($wide) / $dbu}]]

# NETLIST
# fillers and taps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$design.v
