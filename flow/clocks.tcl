# Bank index from an instance or pin name, or -1 outside the banks
proc bank_of {name} {
    if {[regexp {^g_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
        return $bank
    }
    return -1
}

# Clock pins of the registers, without the SRAMs'
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# SRAM clock pins in STA
proc sram_clock_pins {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins [$inst getName]/clk]
        }
    }
    return $pins
}

# Register clock pins grouped by bank, in bank_clock_pins(BANK)
proc find_bank_clock_pins {} {
    global bank_clock_pins
    array unset bank_clock_pins
    foreach pin [register_clock_pins] {
        set bank [bank_of [get_full_name $pin]]
        if {$bank >= 0} {
            lappend bank_clock_pins($bank) $pin
        }
    }
}

proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Clock nets from a register clock pin up to the root, each with the early
# arrival at its driver, deepest first.
proc clock_path_up {pin} {
    global block
    set path {}
    set iterm [sta::sta_to_db_pin $pin]
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set driver_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend path [list $net [get_property $driver_pin arrival_min]]
        set master [$inst getMaster]
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {![string match {BUF*} [$master getName]] || [llength $inputs] != 1} {
            break
        }
        set iterm [lindex $inputs 0]
    }
    return $path
}

# Early (fast corner) lead of each bank's SRAM clock pins over the mean
# arrival at the bank's registers, in sram_lead(BANK)
proc measure_sram_leads {} {
    global bank_clock_pins sram_lead
    array unset sram_lead
    foreach pin [sram_clock_pins] {
        lappend macro_pins([bank_of [get_full_name $pin]]) $pin
    }
    foreach bank [array names macro_pins] {
        set lead 1e9
        set registers [mean_arrival $bank_clock_pins($bank) arrival_min]
        foreach pin $macro_pins($bank) {
            set lead [expr {min($lead, $registers - [get_property $pin arrival_min])}]
        }
        set sram_lead($bank) $lead
    }
}

# Buffer chain from a tree net to the SRAM clock gates of a bank, with one
# buffer every step (um) on the straight line from the net's driver to the
# gates' centre. Returns the chain's cells.
proc build_sram_chain {net iterms buffer step name} {
    global block dbu
    set x 0
    set y 0
    set chain {}
    set loads {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] -> px py
        incr x $px
        incr y $py
        $iterm connect $net
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set x1 [expr {double($x) / [llength $iterms] / $dbu}]
    set y1 [expr {double($y) / [llength $iterms] / $dbu}]
    lassign [[[$net getFirstOutput] getInst] getLocation] x0 y0
    set x0 [expr {double($x0) / $dbu}]
    set y0 [expr {double($y0) / $dbu}]
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]

    for {set k 0} {$k < $count} {incr k} {
        set share [expr {double($k) / $count}]
        set location [list [expr {$x1 + ($x0 - $x1) * $share}] [expr {$y1 + ($y0 - $y1) * $share}]]
        set inst [insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
            -buffer_name ${name}_$k -net_name ${name}_$k]
        lappend chain [$block findInst [get_full_name $inst]]
        set loads [get_pins [get_full_name $inst]/A]
    }
    return $chain
}

# Delay at the root, ahead of the register tree and the clock gate. The SRAM
# chains start above it, so that the far banks' SRAMs can lead their
# registers. Returns the root net, which then drives the delay alone.
proc insert_root_delay {root_net buffer count} {
    global block dbu
    set driver [[$root_net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set net $root_net
    for {set k 0} {$k < $count} {incr k} {
        set inst [insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_root_delay -net_name clock_root_delay]
        set net [[[$block findInst [get_full_name $inst]] findITerm Y] getNet]
    }
    return $root_net
}

# Takes a chain out again and leaves its SRAM pins unconnected.
proc remove_sram_chain {chain iterms} {
    foreach iterm $iterms {
        $iterm disconnect
    }
    foreach inst $chain {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
}

# Each bank's SRAM clock pins get a buffer chain of their own, hung on the
# deepest net of the bank's tree that still gives them the lead (ps) over
# the bank's registers at the fast corner.
proc connect_sram_clocks {pins buffer step lead window} {
    global block dbu bank_clock_pins sram_lead
    find_bank_clock_pins
    foreach iterm $pins {
        lappend bank_pins([bank_of [[$iterm getInst] getName]]) $iterm
    }
    foreach bank [lsort -integer [array names bank_pins]] {
        set x 0
        set y 0
        foreach iterm $bank_pins($bank) {
            lassign [$iterm getAvgXY] -> px py
            incr x $px
            incr y $py
        }
        set count [llength $bank_pins($bank)]
        set x [expr {double($x) / $count}]
        set y [expr {double($y) / $count}]

        # the branch of the bank register nearest the SRAMs, followed up to the
        # root, from a register that no register group's clock gate serves
        set candidates {}
        foreach pin $bank_clock_pins($bank) {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> px py
            lappend candidates [list [expr {abs($px - $x) + abs($py - $y)}] $pin]
        }
        set levels {}
        foreach candidate [lsort -real -index 0 $candidates] {
            set path [clock_path_up [lindex $candidate 1]]
            set top [[[[lindex $path end 0] getFirstOutput] getInst] getMaster]
            if {![string match ICG* [$top getName]]} {
                set levels [lrange $path 1 end]
                break
            }
        }
        if {[llength $levels] == 0} {
            error "bank $bank: every register is behind a clock gate"
        }

        set chain {}
        foreach level $levels {
            if {[llength $chain]} {
                remove_sram_chain $chain $bank_pins($bank)
            }
            set net [lindex $level 0]
            set chain [build_sram_chain $net $bank_pins($bank) $buffer $step sram_clk_bank$bank]
            detailed_placement
            estimate_parasitics -placement
            measure_sram_leads
            puts [format "bank %d: SRAM clock from %s over %d buffers, lead %.1f ps" \
                $bank [$net getName] [llength $chain] $sram_lead($bank)]
            if {$sram_lead($bank) >= $lead} {
                break
            }
        }
        if {$sram_lead($bank) < $lead} {
            puts [format "bank %d: lead %.1f ps even from the top of the tree" $bank $sram_lead($bank)]
            continue
        }

        # TRIM
        # One tree level up adds up to 40 ps of lead, and the lead beyond the
        # target comes off the register to SRAM paths at the slow corner. Delay
        # buffers at the head of the chain take it back, one at a time, and the
        # one that would bring the lead under the target is taken out again. Each
        # buffer is legalized before the lead is measured, because near the root
        # the legalizer can move it far enough to take 20 ps off the lead.
        for {set trim 0} {$trim < 6 && $sram_lead($bank) > $lead + $window} {incr trim} {
            set head [lindex $chain end]
            lassign [$head getLocation] x y
            set inst [insert_buffer -buffer_cell $::env(ROOT_DELAY_BUFFER) -load_pins [get_pins [$head getName]/A] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name sram_clk_bank${bank}_trim -net_name sram_clk_bank${bank}_trim]
            set added [$block findInst [get_full_name $inst]]
            detailed_placement
            estimate_parasitics -placement
            measure_sram_leads
            if {$sram_lead($bank) < $lead} {
                set tap [[$added findITerm A] getNet]
                set trimmed [[$added findITerm Y] getNet]
                [$head findITerm A] disconnect
                odb::dbInst_destroy $added
                odb::dbNet_destroy $trimmed
                [$head findITerm A] connect $tap
                estimate_parasitics -placement
                measure_sram_leads
                break
            }
            lappend chain $added
        }
        puts [format "bank %d: lead %.1f ps after trimming" $bank $sram_lead($bank)]
    }
}

# SRAM leads at the fast corner, and hold slack at the SRAM inputs there
proc report_sram_leads {} {
    global sram_lead
    find_bank_clock_pins
    measure_sram_leads
    set ::sram_lead_min 1e9
    foreach bank [lsort -integer [array names sram_lead]] {
        puts [format "sram lead: bank %d %.1f ps" $bank $sram_lead($bank)]
        set ::sram_lead_min [expr {min($::sram_lead_min, $sram_lead($bank))}]
    }
    set ::sram_hold 1e9
    foreach pin [get_pins -of_objects [get_cells -of_objects [sram_clock_pins]] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && $slack ne ""} {
            set ::sram_hold [expr {min($::sram_hold, $slack)}]
        }
    }
    puts [format "sram lead: least %.1f ps, least hold slack at SRAM inputs %.1f ps" $::sram_lead_min $::sram_hold]
}

# Early latency and skew at the fast corner, and the largest slew, at the
# register clock pins of core_clk's tree. The clock switch and divider stages
# stand ahead of the tree and are left out.
proc clock_figures {} {
    set early {}
    set slew 0.0
    foreach pin [register_clock_pins] {
        set name [get_full_name $pin]
        if {[get_full_name [get_property $pin clocks]] ne "core_clk" ||
            [string match {u_clock_switch*} $name] || [string match {u_clock_divider*} $name]} {
            continue
        }
        lappend early [get_property $pin arrival_min_rise]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set early [lsort -real $early]
    set mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set ::hold_ff [sta::worst_slack -min]
    set ::clock_line [format "latency_ff_ps %.1f skew_ff_ps %.1f clock_slew_ps %.1f sram_lead_ps %.1f sram_hold_ps %.1f" \
        $mean [expr {[lindex $early end] - [lindex $early 0]}] $slew $::sram_lead_min $::sram_hold]
    foreach corner {ss ff} {
        report_clock_skew -corner $corner -digits 1
        report_clock_latency -corner $corner -digits 1
    }
}


# The tree builder balances the switch's stages against the whole tree behind
# the switch, with a long chain of buffers from the clock port.
# Their clock pins are moved to the net that feeds the switch gates, and the
# chain, left without loads, is removed. Returns the number of cells removed.
proc shorten_switch_clock {port stages} {
    global block
    set port_net [[$block findBTerm $port] getNet]
    set first [[lindex [$port_net getITerms] 0] getInst]
    set top_net [[$first findITerm Y] getNet]
    set chain_nets {}
    foreach stage $stages {
        set iterm [[$block findInst [get_full_name $stage]] findITerm CLK]
        while {1} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                if {[$iterm getNet] ne $top_net} {
                    lappend chain_nets [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $top_net
                }
                break
            }
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} {
                break
            }
        }
    }
    set removed 0
    set chain_nets [lsort -unique $chain_nets]
    while {[llength $chain_nets]} {
        set chain_nets [lassign $chain_nets net]
        if {[llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[$net getFirstOutput] getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne $top_net && [lsearch -exact $chain_nets $input] < 0} {
            lappend chain_nets $input
        }
    }
    return $removed
}

# Splits a register group's clock gate whose registers spread over more than
# span um: the registers are halved at the median of the longer side until
# each part fits, and every part but the first gets a copy of the gate, with
# the same clock, enable and test enable, at the part's centre. Returns the
# number of copies made.
proc split_clock_gate {gate span} {
    global block dbu
    set parts [list [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]]
    set done {}
    while {[llength $parts]} {
        set parts [lassign $parts part]
        set xs [lmap iterm $part { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $part { lindex [$iterm getAvgXY] 2 }]
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {max($width, $height) <= $span || [llength $part] < 2} {
            lappend done $part
            continue
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
        }} $axis] $part]
        set half [expr {[llength $sorted] / 2}]
        lappend parts [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }

    set master [$gate getMaster]
    set copies 0
    foreach part [lrange $done 1 end] {
        incr copies
        set name "[$gate getName]_split$copies"
        set copy [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_gclk"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach iterm $part {
            lassign [$iterm getAvgXY] -> px py
            incr x $px
            incr y $py
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
        $copy setPlacementStatus PLACED
    }
    return $copies
}
