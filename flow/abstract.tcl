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
