if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "check_collars: FAIL, no DEF (usage: CHECK_DEF=DEF openroad -exit -no_init scripts/check_collars.tcl)"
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
set limit 15.0

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Whether every load of the cell is in the set, so that the cell serves the collar alone
proc feeds_only {inst cells} {
    foreach net [output_nets $inst] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![dict exists $cells [$iterm getInst]]} {
                return 0
            }
        }
    }
    return 1
}

# Gap in um between two boxes, 0 where they touch or overlap.
proc gap {a b} {
    set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
    set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
    return [expr {hypot($dx, $dy) / $::dbu}]
}

# COLLARS
# Each collar is known by its BIST select register; the macro below it shares its path.
set collars {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.bist_sel\M} [$inst getName] -> path]} {
        dict set collars $path select $inst
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict for {path parts} $collars {
        if {[string first "$path." [$inst getName]] == 0} {
            dict set collars $path macro $inst
        }
    }
}

if {[dict size $collars] == 0} {
    puts "check_collars: FAIL, no collar (BIST select register) found in $::env(CHECK_DEF)"
    exit 1
}

# CELLS OF EACH COLLAR
# Its own registers, the input muxes that its select drives (through buffers), and the logic that serves its registers
# alone, back to the next register or macro. Logic that synthesis shares between collars belongs to the bank and is
# left out.
set failures 0
array set owners {}
dict for {path parts} $collars {
    if {![dict exists $parts macro]} {
        puts "FAIL $path: no macro in the collar"
        incr failures
        continue
    }
    set macro [dict get $parts macro]
    set cells {}
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [string first "$path." [$inst getName]] == 0} {
            dict set cells $inst 1
        }
    }
    set nets [output_nets [dict get $parts select]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [is_register $inst] || [dict exists $cells $inst]} {
                continue
            }
            dict set cells $inst 1
            if {[single_input $inst]} {
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    set pending {}
    foreach inst [dict keys $cells] {
        if {[is_register $inst]} {
            lappend pending $inst
        }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![is_register $source] && ![dict exists $cells $source] &&
                    [feeds_only $source $cells]} {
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

# DISTANCE
# From each cell to the nearest signal pin of its macro
set worst 0.0
dict for {path parts} $collars {
    if {![dict exists $parts cells]} {
        continue
    }
    set macro [dict get $parts macro]
    set pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend pins [$iterm getBBox]
        }
    }
    set far 0.0
    set farthest ""
    set own 0
    foreach inst [dict get $parts cells] {
        if {$owners($inst) > 1} {
            continue
        }
        incr own
        set box [$inst getBBox]
        set near [tcl::mathfunc::min {*}[lmap pin $pins { gap $box $pin }]]
        if {$near > $far} {
            set far $near
            set farthest [$inst getName]
        }
    }
    set worst [expr {max($worst, $far)}]
    set ok [expr {$own > 0 && $far <= $limit}]
    puts [format "%-4s %s: %d cells, farthest %.2f um from the macro's pins (%s)" [expr {$ok ? "ok" : "FAIL"}] \
        $path $own $far $farthest]
    if {!$ok} {
        incr failures
    }
}

if {$failures} {
    puts [format "check_collars: FAIL, %d of %d collars reach beyond %.0f um" $failures [dict size $collars] $limit]
    exit 1
}
puts [format "check_collars: PASS, %d collars, farthest cell %.2f um from its macro's pins" [dict size $collars] $worst]
