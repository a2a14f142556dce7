source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# CLOCK BRANCH
# A flop is on the cfg_clk branch when its clock passes the clock divider's gate.
set divider_paths [module_paths clock_divider]
array set branch_of_net {}
proc clock_branch {net} {
    global branch_of_net divider_paths
    if {[info exists branch_of_net($net)]} {
        return $branch_of_net($net)
    }
    set branch core
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] && [inside_any [$driver getName] $divider_paths]} {
            set branch cfg
        } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
            set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
            set upstream [[$driver findITerm $input] getNet]
            if {$upstream ne "NULL"} {
                set branch [clock_branch $upstream]
            }
        }
    }
    set branch_of_net($net) $branch
    return $branch
}

# Net of an output pin, made if the pin has none.
proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Flop that drives a net, through buffers and inverters.
proc driving_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {[regexp {^(BUF|INV)} $master]} {
            set upstream [[$driver findITerm A] getNet]
            if {$upstream ne "NULL"} {
                return [driving_flop $upstream]
            }
        }
    }
    return ""
}

# UNITS
# A synchronizer's stages form one unit, first stage first, so that no chain
# ends on a first stage and the stages stay next to each other. Other flops are
# units of one.
set sync_paths [module_paths $::env(SYNC_MODULES)]
array set sync_flops {}
set units {}
foreach inst $flops {
    set owner ""
    foreach path $sync_paths {
        if {[string first "$path." [$inst getName]] == 0} {
            set owner $path
        }
    }
    if {$owner eq ""} {
        lappend units [list $inst]
    } else {
        lappend sync_flops($owner) $inst
    }
}
foreach owner [array names sync_flops] {
    array unset next
    array unset has_previous
    foreach inst $sync_flops($owner) {
        set net [[$inst findITerm D] getNet]
        set previous [expr {$net eq "NULL" ? "" : [driving_flop $net]}]
        if {$previous ne "" && $previous in $sync_flops($owner)} {
            set next($previous) $inst
            set has_previous($inst) 1
        }
    }
    foreach inst $sync_flops($owner) {
        if {[info exists has_previous($inst)]} {
            continue
        }
        set unit [list $inst]
        while {[info exists next([lindex $unit end])]} {
            lappend unit $next([lindex $unit end])
        }
        lappend units $unit
    }
}

# Position of a unit: its first flop's centre.
proc unit_x {unit} {
    return [lindex [[lindex $unit 0] getLocation] 0]
}
proc unit_y {unit} {
    return [lindex [[lindex $unit 0] getLocation] 1]
}
proc unit_key {unit} {
    set inst [lindex $unit 0]
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
    set branch [expr {[clock_branch [[$inst findITerm CLK] getNet]] eq "cfg" ? 0 : 1}]
    return [list $branch $edge]
}

# Splits units, in order, into chains of the given sizes. A unit of two that
# would overfill a chain waits, and the next unit of one is taken in its place.
proc split_units {units sizes} {
    set chains {}
    foreach size $sizes {
        set chain {}
        set count 0
        while {$count < $size} {
            set pick -1
            for {set i 0} {$i < [llength $units]} {incr i} {
                if {$count + [llength [lindex $units $i]] <= $size} {
                    set pick $i
                    break
                }
            }
            if {$pick < 0} {
                error "scan: no unit fits the last [expr {$size - $count}] places of a chain"
            }
            set unit [lindex $units $pick]
            set units [lreplace $units $pick $pick]
            lappend chain $unit
            incr count [llength $unit]
        }
        lappend chains $chain
    }
    return $chains
}

# BANDS
# Chains are horizontal bands of equal flop count, from south to north. Each band
# runs east along its lower half and back west along its upper half, so that both
# ends lie near the west edge, where the scan ports are.
set total [llength $flops]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set sizes {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend sizes [expr {$base + ($k < $extra ? 1 : 0)}]
}
set by_y [lsort -command {apply {{a b} {expr {[unit_y $a] - [unit_y $b]}}}} $units]
set bands [split_units $by_y $sizes]

set chains {}
foreach band $bands {
    set ys [lsort -integer [lmap unit $band {unit_y $unit}]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set outward {}
    set homeward {}
    foreach unit $band {
        if {[unit_y $unit] < $middle} {
            lappend outward $unit
        } else {
            lappend homeward $unit
        }
    }
    set ordered [concat \
        [lsort -command {apply {{a b} {expr {[unit_x $a] - [unit_x $b]}}}} $outward] \
        [lsort -command {apply {{a b} {expr {[unit_x $b] - [unit_x $a]}}}} $homeward]]
    # cfg_clk flops, then falling-edge flops, lead the chain: one crossing at most
    set keyed {}
    foreach unit $ordered {
        lappend keyed [list [unit_key $unit] $unit]
    }
    set chain {}
    foreach item [lsort -index 0 $keyed] {
        lappend chain [lindex $item 1]
    }
    lappend chains $chain
}

# STITCH
# SDFH has only QN, so every flop inverts the shifted value. A DLLx1 lockup latch,
# clocked by the launching flop, sits where a chain passes from the cfg_clk branch
# to the core_clk branch.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set test_mode [$block findBTerm test_mode]
if {$test_mode eq "NULL" || [$test_mode getNet] eq "NULL"} {
    error "the top has no connected test_mode port"
}
set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "# chain position instance branch edge inversions_to_scan_out lockup_before"
set lockups 0
array set lockup_before {}
set lengths {}
set chain_members {}
for {set k 0} {$k < $chain_count} {incr k} {
    set members {}
    foreach unit [lindex $chains $k] {
        lappend members {*}$unit
    }
    lappend lengths [llength $members]
    lappend chain_members $members

    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "the top has no scan_in\[$k\] or scan_out\[$k\] port"
    }
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in_$k"]
        $scan_in connect $source
    }
    set previous ""
    set previous_branch ""
    foreach inst $members {
        set branch [clock_branch [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && $branch ne $previous_branch} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$k"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $block "scan_lockup_${k}_q"]
            [$latch findITerm Q] connect $source
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            set lockup_before($inst) [$latch getName]
            incr lockups
        }
        [$inst findITerm SI] connect $source
        set source [output_net $inst QN]
        set previous $inst
        set previous_branch $branch
    }

    # OUTPUT GATE
    # test_mode gates the chain's last QN, so that the scan output stays low in the
    # functional and BIST modes, as the netlist's tie held it, and needs no budget there.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [$test_mode getNet]
    set source [odb::dbNet_create $block "scan_out_gated_$k"]
    [$gate findITerm Y] connect $source
    $gate setLocation {*}[[lindex $members end] getLocation]
    $gate setPlacementStatus PLACED

    # The scan output was tied low in the netlist: the tie is replaced by the
    # gated output at the first cell that reads it.
    set net [$scan_out getNet]
    set replaced 0
    while {!$replaced} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set upstream [$input getNet]
            set tie ""
            foreach iterm [$upstream getITerms] {
                if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                    set tie [$iterm getInst]
                }
            }
            if {$tie eq ""} {
                set net $upstream
                continue
            }
            $input disconnect
            $input connect $source
            if {[llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $upstream
            }
        } else {
            $scan_out disconnect
            $scan_out connect $source
        }
        set replaced 1
    }

    set length [llength $members]
    set position 0
    foreach inst $members {
        set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
        set lockup [expr {[info exists lockup_before($inst)] ? $lockup_before($inst) : "-"}]
        puts $record [format "%d %d %s %s %s %d %s" $k $position [string map {\\ ""} [$inst getName]] \
                          [clock_branch [[$inst findITerm CLK] getNet]] $edge [expr {$length - $position}] $lockup]
        incr position
    }
}
close $record

# CHECK
# Each chain is traced again from its scan input, through SI and QN (and D and Q
# of a lockup latch), to its scan output.
proc trace_chain {k} {
    global block
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set flops 0
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                set next $iterm
            }
        }
        if {$next eq ""} {
            break
        }
        set inst [$next getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    # the last net reaches the scan output through its gate, then directly or
    # through the port buffer
    set gated 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq "scan_out_gate_$k" && [[$iterm getMTerm] getName] eq "A"} {
            set net [[[$iterm getInst] findITerm Y] getNet]
            set gated 1
        }
    }
    if {!$gated} {
        return [list $flops 0]
    }
    set reached 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$k\]"} {
            set reached 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
                if {[$bterm getName] eq "scan_out\[$k\]"} {
                    set reached 1
                }
            }
        }
    }
    return [list $flops $reached]
}
for {set k 0} {$k < $chain_count} {incr k} {
    lassign [trace_chain $k] flops reached
    if {$flops != [lindex $lengths $k] || !$reached} {
        error "chain $k traces $flops of [lindex $lengths $k] flops, scan output reached: $reached"
    }
}

# Each synchronizer's stages stand in order, one after the other, and no chain
# ends on a first stage.
array set place_of {}
for {set k 0} {$k < $chain_count} {incr k} {
    set position 0
    foreach inst [lindex $chain_members $k] {
        set place_of($inst) [list $k $position]
        incr position
    }
}
set synchronizers 0
foreach owner [array names sync_flops] {
    foreach unit $units {
        if {[lindex $unit 0] ni $sync_flops($owner)} {
            continue
        }
        incr synchronizers
        lassign $place_of([lindex $unit 0]) chain first
        set stage 0
        foreach inst $unit {
            if {$place_of($inst) ne [list $chain [expr {$first + $stage}]]} {
                error "synchronizer $owner: stage [expr {$stage + 1}] is not next to the stage before it"
            }
            incr stage
        }
        if {[llength $unit] < 2} {
            error "synchronizer $owner: one stage found, its second stage is not traced"
        }
        if {$first + 1 == [lindex $lengths $chain]} {
            error "synchronizer $owner: chain $chain ends on its first stage"
        }
    }
}
puts "scan: $synchronizers synchronizers with their stages in order, none last on a chain"

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: $total flops in $chain_count chains of $shortest to $longest, $lockups lockup latches"
set mean [expr {double($total) / $chain_count}]
if {$longest - $shortest > 1 || $longest > 1.1 * $mean} {
    error "scan chains differ by more than one flop, or the longest exceeds 110% of the mean"
}
puts "figures: scan_flops $total chain_min $shortest chain_max $longest lockups $lockups"

write_stage
