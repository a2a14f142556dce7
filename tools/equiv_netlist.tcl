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
