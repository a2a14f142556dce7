source [file join [file dirname [info script]] func.sdc]

# MODE
# Each collar's registered BIST select is held, so the macros' inputs are timed from the BIST bus alone while the
# March test runs. Functional mode times the select itself.
set selects [get_cells -hierarchical *bist_sel*]
if {[llength $selects] == 0} {
    error "no collar BIST select register (*bist_sel*) found"
}
foreach pin [get_pins -of_objects $selects -filter "direction == output"] {
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
}
