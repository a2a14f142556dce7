# PORT DRIVE
# As for the functional models, the shift models are written without a driving cell on the ports, so
# set_driving_cell is skipped while the shift constraints are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] shift.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
