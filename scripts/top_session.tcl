# A top-level timing session with the delivered views: the platform's cells, the block's abstract and one mode's
# timing model at one corner, a top netlist whose ports lead straight to the block's pins, and a top SDC that puts
# the block's port budgets on the top's ports. It writes the worst setup and hold slack at each port, which
# scripts/top_check.py compares with flat timing of the block under its delivered SDC.
set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(TOP_MODE)
set output $::env(TOP_SESSION_OUTPUT)

# VIEWS
# One corner a session: the platform's cells, which the driving cell of the SDC names, the SRAMs' views, which
# the top does not use, and the block's model of this mode
source flow/view_libraries.tcl
read_liberty $views/${design}_${mode}_$corner.lib
source flow/view_lefs.tcl
read_lef $views/$design.lef
read_verilog $::env(TOP_VERILOG)
link_design $::env(TOP_DESIGN)
if {[get_lib_cells -quiet -of_objects [get_cells $::env(TOP_INSTANCE)]] eq ""} {
    error "the block's instance is not linked to its timing model"
}
read_sdc $::env(TOP_SDC)

# SLACK AT EVERY PORT
source scripts/port_slack.tcl
set channel [open $output w]
write_port_slacks $channel [split $::env(TOP_PORTS)]
close $channel
puts "top_session: wrote $output"
