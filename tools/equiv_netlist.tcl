read_db $::env(EQUIV_DATABASE)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, fillers, decaps and antenna diodes hold no logic, and the checker has
# no function for them.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        set name [$master getName]
        if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} $type]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            lappend physical $name
        }
    }
}

# NETLIST AS LAID OUT
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# COPY FOR THE CHECK
# The layout copies a register group's clock gate for each part of a spread
# group (name ending in _split and a number). The checker pairs clock gates
# like registers and finds no partner for a copy, so each copy's clock tree is
# moved back onto its original's output and the copy is removed, after its
# clock, enable and test enable are seen to come from the original's nets
# through buffers alone. The merged gate drives what the original and its
# copies drove, with the same function.
proc buffered_source {net} {
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        if {[string match BUF* $master]} {
            set net $input
            continue
        }
        # a pair of inverters buffers too
        if {[string match INV* $master] && $input ne "NULL" && [$input getFirstOutput] ne "NULL" &&
            [string match INV* [[[[$input getFirstOutput] getInst] getMaster] getName]]} {
            set net [[[[$input getFirstOutput] getInst] findITerm A] getNet]
            continue
        }
        break
    }
    return $net
}

# Two nets carry the same function when they come from one net through
# buffers, or from cells of one function (drive and threshold aside) whose
# inputs do, to a depth of a few cells.
proc same_source {first second depth} {
    set first [buffered_source $first]
    set second [buffered_source $second]
    if {$first eq $second} {
        return 1
    }
    if {$depth == 0 || [$first getFirstOutput] eq "NULL" || [$second getFirstOutput] eq "NULL"} {
        return 0
    }
    set first_pin [$first getFirstOutput]
    set second_pin [$second getFirstOutput]
    set pattern {x[0-9]+(p[0-9]+)?[A-Z]*_ASAP7_75t_[A-Z]+$}
    regsub $pattern [[[$first_pin getInst] getMaster] getName] {} first_function
    regsub $pattern [[[$second_pin getInst] getMaster] getName] {} second_function
    if {$first_function ne $second_function ||
        [[$first_pin getMTerm] getName] ne [[$second_pin getMTerm] getName]} {
        return 0
    }
    foreach input [[$first_pin getInst] getITerms] {
        if {![$input isInputSignal]} {
            continue
        }
        set other [[$second_pin getInst] findITerm [[$input getMTerm] getName]]
        if {[$input getNet] eq "NULL" || [$other getNet] eq "NULL" ||
            ![same_source [$input getNet] [$other getNet] [expr {$depth - 1}]]} {
            return 0
        }
    }
    return 1
}

set merged 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)_split[0-9]+$} [$inst getName] -> original_name]} {
        continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
        error "clock gate copy [$inst getName] has no original"
    }
    foreach pin {CLK ENA SE} {
        if {![same_source [[$inst findITerm $pin] getNet] [[$original findITerm $pin] getNet] 4]} {
            error "clock gate copy [$inst getName] differs from its original at $pin"
        }
    }
    set copy_net [[$inst findITerm GCLK] getNet]
    set original_net [[$original findITerm GCLK] getNet]
    foreach iterm [$copy_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $original_net
        }
    }
    odb::dbInst_destroy $inst
    incr merged
}
puts "clock gate copies merged into their originals: $merged"

# The scan outputs are tied off in the RTL and driven by the chains here, so
# they leave both sides of the comparison. The database is not written back.
# The layout keeps port nets dont_touch, which bars removing their ports, so
# that mark is cleared first.
set removed 0
foreach bterm [$block getBTerms] {
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    if {$port in $::env(EQUIV_REMOVE_PORTS)} {
        if {[$bterm getNet] ne "NULL"} {
            [$bterm getNet] setDoNotTouch 0
        }
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
if {$removed == 0} {
    error "no port named $::env(EQUIV_REMOVE_PORTS)"
}
write_verilog -remove_cells $physical $::env(EQUIV_CHECK_NETLIST)
