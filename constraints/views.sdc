# PORT DRIVE
# The block's timing models are written without a driving cell on the ports, because the model would count the
# clock port's driver into every arc and the top adds its own. set_driving_cell is skipped while the functional
# constraints are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] func.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
