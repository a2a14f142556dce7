# SRAMS BY BANK AND ROLE
# Found by master and instance path, into sram(BANK,ROLE): the bank from the
# path, the role from its collar: tag, first sharer (sh0 or sharer0), second
# sharer (sh1 or sharer1) and waiter (wtr or waiter).
array set role_names {tag tag sh0 {sh0 sharer0} sh1 {sh1 sharer1} wtr {wtr waiter}}
array unset sram
set found 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {bank[^0-9.]*\[?([0-9]+)} $name -> bank]} {
        error "macro $name: no bank index in its path"
    }
    set roles {}
    foreach role {tag sh0 sh1 wtr} {
        foreach word $role_names($role) {
            if {[regexp "(^|\[^a-z0-9\])(u_)?${word}(\[^a-z0-9\]|\$)" $name]} {
                lappend roles $role
            }
        }
    }
    if {[llength $roles] != 1} {
        error "macro $name: collar role not found ($roles)"
    }
    set wanted [expr {$roles eq "wtr" ? [lindex $::env(MACRO_MASTERS) 1] : [lindex $::env(MACRO_MASTERS) 0]}]
    if {[[$inst getMaster] getName] ne $wanted} {
        error "macro $name: a $roles SRAM must be a $wanted"
    }
    if {[info exists sram($bank,$roles)]} {
        error "macro $name: bank $bank has a second $roles macro"
    }
    set sram($bank,$roles) $inst
    incr found
}
if {$found != 4 * $::env(NUM_BANKS)} {
    error "found $found macros, expected [expr {4 * $::env(NUM_BANKS)}]"
}

# x of an SRAM's pin edge: east when mirrored, else west
proc pin_x {inst} {
    set box [$inst getBBox]
    return [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
}

# Logic cone of a list of cells, through logic cells up to registers and macros:
# backward over their inputs' drivers, or forward over their outputs' loads.
proc logic_cone {cells forward} {
    set frontier $cells
    set cone {}
    array set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier cell]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] != $forward || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set next [$other getInst]
                if {[$other isOutputSignal] == $forward || [info exists seen($next)]} {
                    continue
                }
                set seen($next) 1
                if {[[$next getMaster] isBlock] || [[$next getMaster] isSequential]} {
                    continue
                }
                lappend cone $next
                lappend frontier $next
            }
        }
    }
    return $cone
}

# Cells of an SRAM's BIST collar: the drivers of its input pins (the BIST
# multiplexers, or buffers after them), the registers named under the collar's
# instance path, and the compare: the logic in front of those registers that
# the SRAM's read data reaches.
proc collar_cells {inst} {
    global block
    set cells {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend cells [$other getInst]
            }
        }
    }
    if {![regexp {^(.*[^a-z0-9](u_)?(tag|sh0|sh1|wtr|sharer0|sharer1|waiter))[^a-z0-9]} [$inst getName] -> path]} {
        return [lsort -unique $cells]
    }
    set registers {}
    foreach cell [$block getInsts] {
        if {$cell ne $inst && [string first "$path." [$cell getName]] == 0} {
            lappend registers $cell
        }
    }
    array set from_sram {}
    foreach cell [logic_cone [list $inst] 1] {
        set from_sram($cell) 1
    }
    foreach cell [logic_cone $registers 0] {
        if {[info exists from_sram($cell)]} {
            lappend cells $cell
        }
    }
    return [lsort -unique [concat $cells $registers]]
}

# Collar cells of every SRAM, in the array collar(BANK,ROLE). A cell that two
# collars share is control logic of the bank, not part of either collar.
proc find_collars {} {
    global sram collar
    array unset collar
    array set owners {}
    foreach key [array names sram] {
        set collar($key) [collar_cells $sram($key)]
        foreach cell $collar($key) {
            incr owners($cell)
        }
    }
    foreach key [array names collar] {
        set own {}
        foreach cell $collar($key) {
            if {$owners($cell) == 1} {
                lappend own $cell
            }
        }
        set collar($key) $own
    }
}

# Distance in database units from a cell to its SRAM's pin edge.
proc pin_distance {cell inst} {
    set box [$inst getBBox]
    lassign [$cell getLocation] x y
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    return [expr {abs($x - [pin_x $inst]) + $dy}]
}

# The placer draws a collar's status flag and compare towards their readers far
# away. Collar cells beyond reach (um) of their SRAM's pins are put back in the
# channel beside the pins, at their own height; detailed placement legalizes them.
proc pull_collars {reach halo} {
    global sram collar dbu
    find_collars
    set limit [expr {$reach * $dbu}]
    set step [expr {round(($halo + 1.0) * $dbu)}]
    set moved 0
    foreach key [array names sram] {
        set inst $sram($key)
        set box [$inst getBBox]
        set x [expr {[$inst getOrient] eq "MY" ? [pin_x $inst] + $step : [pin_x $inst] - $step}]
        foreach cell $collar($key) {
            if {[pin_distance $cell $inst] <= $limit} {
                continue
            }
            set y [lindex [$cell getLocation] 1]
            set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$cell getMaster] getHeight])}]
            $cell setLocation $x $y
            incr moved
        }
    }
    puts "collars: $moved cells moved back beside their SRAM's pins"
}

# Half the width of the channel that an SRAM's pins face, up to the next macro
# or the core's edge.
proc channel_half {inst} {
    global block sram
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$east ? [$core xMax] : [$core xMin]}]
    foreach key [array names sram] {
        set other [$sram($key) getBBox]
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} {
            continue
        }
        if {$east && [$other xMin] >= [$box xMax]} {
            set edge [expr {min($edge, [$other xMin])}]
        } elseif {!$east && [$other xMax] <= [$box xMin]} {
            set edge [expr {max($edge, [$other xMax])}]
        }
    }
    return [expr {abs($edge - [pin_x $inst]) / 2}]
}
