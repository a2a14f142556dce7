# CONNECTIVITY HOOK
# The router's own check of the routed wires by metal alone. It counts opens,
# dead ends and nets that have pins but no wire, and lists the first faults in
# the stage log. OpenROAD has no such command, so the flow sources this file
# through WIRING_CHECK_TCL.
proc wiring_faults {} {
    return [check_wiring]
}
