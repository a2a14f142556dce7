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
