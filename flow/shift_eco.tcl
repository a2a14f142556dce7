# SHIFT-MODE HOLD ON THE ROUTED WIRES
# The shift budgets follow a reference register's scan_clk latency, which the
# tree and routing move after the shift hold stage, so the shift paths are
# repaired once more on the extracted wires, at both corners.
set ::eco_mode shift
set ::mode_sdc $::env(SHIFT_SDC)
source $::env(FLOW_DIR)/eco.tcl
