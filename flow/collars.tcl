# BIST COLLARS
# One definition of a collar's cells and of their distance to the macro, for the
# placement and for the placed-design check alike. Cells are read from the
# database only (names, connections, master names), so that it serves a DEF too.

proc collar_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc collar_single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

proc collar_output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Whether every load of the cell is in the set
proc collar_feeds_only {inst cells} {
    foreach net [collar_output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $cells [$iterm getInst]]} {
                return 0
            }
        }
    }
    return 1
}

# COLLARS AND THEIR CELLS
# A collar is known by its BIST select register, and its macro shares its path.
# Its cells are:
#   - the cells named under its path
#   - the input muxes that the select drives, through buffers and inverters
#   - the drivers of the macro's inputs, back through buffers and inverters to the
#     first logic cell, which is the last stage of a mux that synthesis has merged
#     with the functional logic
#   - the logic that serves its registers alone, back to the next register or macro, scan inputs aside
# A cell that two collars share belongs to the bank and is left out.
# Returns a dict: path -> {select INST macro INST cells LIST}.
proc collar_find {block} {
    set collars {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.*)\.bist_sel\M} [$inst getName] -> path]} {
            dict set collars $path select $inst
        }
    }
    set paths [dict keys $collars]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach path $paths {
            if {[string first "$path." [$inst getName]] == 0} {
                dict set collars $path macro $inst
            }
        }
    }
    array set named {}
    foreach inst [$block getInsts] {
        if {![regexp {^(.*)\.[^.]+$} [$inst getName] -> prefix]} {
            continue
        }
        while {1} {
            if {[dict exists $collars $prefix]} {
                lappend named($prefix) $inst
                break
            }
            if {![regexp {^(.*)\.[^.]+$} $prefix -> prefix]} {
                break
            }
        }
    }

    array set owners {}
    dict for {path parts} $collars {
        if {![dict exists $parts macro]} {
            continue
        }
        set macro [dict get $parts macro]
        set select [dict get $parts select]
        set cells {}
        foreach inst [expr {[info exists named($path)] ? $named($path) : {}}] {
            if {$inst ne $macro} {
                dict set cells $inst 1
            }
        }

        # select fanout
        set nets [collar_output_nets $select]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [collar_is_register $inst] || [dict exists $cells $inst]} {
                    continue
                }
                dict set cells $inst 1
                if {[collar_single_input $inst]} {
                    lappend nets {*}[collar_output_nets $inst]
                }
            }
        }

        # macro input drivers
        set clock [[$select findITerm CLK] getNet]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $clock} {
                continue
            }
            while {$net ne "NULL"} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "" || [collar_is_register $driver]} {
                    break
                }
                dict set cells $driver 1
                set net NULL
                if {[collar_single_input $driver]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} {
                            set net [$input getNet]
                        }
                    }
                }
            }
        }

        # register fan-in that serves the collar alone
        set pending {}
        foreach inst [dict keys $cells] {
            if {[collar_is_register $inst]} {
                lappend pending $inst
            }
        }
        while {[llength $pending] > 0} {
            set pending [lassign $pending inst]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                # The scan path into a collar register (port and hold buffers) is not BIST logic.
                if {[[$iterm getMTerm] getName] in {SI SE}} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    set source [$driver getInst]
                    if {[$driver isOutputSignal] && ![collar_is_register $source] && ![dict exists $cells $source] &&
                        [collar_feeds_only $source $cells]} {
                        dict set cells $source 1
                        lappend pending $source
                    }
                }
            }
        }
        dict set collars $path cells [dict keys $cells]
        foreach inst [dict keys $cells] {
            incr owners($inst)
        }
    }

    dict for {path parts} $collars {
        if {[dict exists $parts cells]} {
            dict set collars $path cells [lmap inst [dict get $parts cells] {
                expr {$owners($inst) == 1 ? $inst : [continue]}
            }]
        }
    }
    return $collars
}

# DISTANCE
# From a cell's outline to the nearest connected signal pin of its macro, in um.
# The pins are given as boxes sorted by their lower edge.
proc collar_pins {macro} {
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -integer -index 1 $pins]
}

proc collar_distance {inst pins} {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set near Inf
    foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        set dx [expr {max(0, $px1 - $x2, $x1 - $px2)}]
        set dy [expr {max(0, $py1 - $y2, $y1 - $py2)}]
        set near [expr {min($near, hypot($dx, $dy))}]
    }
    return [expr {$near / $::dbu}]
}

# REPORT
# One line a collar; returns the number of collars with a cell beyond the limit.
proc collar_report {collars limit} {
    set failures 0
    set worst 0.0
    set beyond 0
    dict for {path parts} $collars {
        if {![dict exists $parts cells] || [llength [dict get $parts cells]] == 0} {
            puts "FAIL $path: no macro or no cells in the collar"
            incr failures
            continue
        }
        set pins [collar_pins [dict get $parts macro]]
        set far 0.0
        set farthest ""
        foreach inst [dict get $parts cells] {
            set distance [collar_distance $inst $pins]
            if {$distance > $limit} {
                incr beyond
            }
            if {$distance > $far} {
                set far $distance
                set farthest [$inst getName]
            }
        }
        set worst [expr {max($worst, $far)}]
        set ok [expr {$far <= $limit}]
        puts [format "%-4s %s: %d cells, farthest %.2f um from the macro's pins (%s)" [expr {$ok ? "ok" : "FAIL"}] \
            $path [llength [dict get $parts cells]] $far $farthest]
        if {!$ok} {
            incr failures
        }
    }
    puts [format "collars: %d of %d beyond %.1f um, %d cells beyond, farthest %.2f um" \
        $failures [dict size $collars] $limit $beyond $worst]
    return $failures
}

# PULL
# The placer draws a collar's muxes and compare towards the bank logic that feeds
# and reads them. Cells beyond reach (um) of the pins are put back in the channel,
# a halo and one um from the pin edge, at their own height within the macro's.
# Returns the cells moved.
proc collar_pull {collars reach halo} {
    set moved {}
    set step [expr {round(($halo + 1.0) * $::dbu)}]
    dict for {path parts} $collars {
        if {![dict exists $parts cells]} {
            continue
        }
        set macro [dict get $parts macro]
        set pins [collar_pins $macro]
        set box [$macro getBBox]
        set pin_x [lindex $pins 0 0]
        set east [expr {2 * $pin_x > [$box xMin] + [$box xMax]}]
        foreach inst [dict get $parts cells] {
            if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
                continue
            }
            if {[collar_distance $inst $pins] <= $reach} {
                continue
            }
            set master [$inst getMaster]
            set x [expr {$east ? [$box xMax] + $step : [$box xMin] - $step - [$master getWidth]}]
            set y [lindex [$inst getLocation] 1]
            set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            lappend moved $inst
        }
    }
    puts "collars: [llength $moved] cells moved back beside their macro's pins"
    return $moved
}
