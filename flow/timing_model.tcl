set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)

source flow/view_libraries.tcl

# DESIGN
read_db $::env(VIEWS_INPUT)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PARASITICS
# The corner's session of views.tcl extracted them from the same database.
read_spef $views/${design}_$corner.spef

# DRAFT MODEL
# The writer leaves the derates out of the clock-to-output and insertion arcs,
# and loses every path through a full adder's CON to SN arc, so its tables are
# only a draft that flow/model_finish.py completes against flat timing.
set work $views/model
file mkdir $work
set draft $work/${design}_${mode}_$corner.draft.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $draft

# FLAT FIGURES
# Taken after the draft is written, since the slew and load set here would
# otherwise enter its tables. Every arc is timed at each pair of a clock slew
# and a data slew, so that each point of a table can be set against flat
# timing; the pair at MODEL_SLEW is the reference of the other figures.
set slew $::env(MODEL_SLEW)
set load $::env(MODEL_LOAD)
set_load $load [all_outputs]
set_clock_uncertainty 0 [all_clocks]
source flow/model_measure.tcl
set clock_names [dict values $clock_ports]
set clock_pins [get_ports $clock_names]
set data_pins [all_inputs -no_clocks]
set grid_files {}
foreach clock_slew $::env(MODEL_SLEWS) {
    foreach data_slew $::env(MODEL_SLEWS) {
        set_input_transition $clock_slew $clock_pins
        set_input_transition $data_slew $data_pins
        set file $work/grid_${mode}_${corner}_${clock_slew}_$data_slew.txt
        write_figures $file $corner $data_slew $load $clock_slew
        lappend grid_files $file
    }
}
set_input_transition $slew [all_inputs]
write_figures $work/derated_${mode}_$corner.txt $corner $slew $load

# DRIVEN PORTS
# The delivered SDC's driving cells, as a top applies them. The clock ports are
# driven first alone, which gives each input's arrival ahead of its driving
# cell. With every input driven, setup and hold then count from that arrival,
# as a top counts them from its own port.
set drive_sdc $::env(MODEL_DRIVE_SDC)
set channel [open $drive_sdc]
set drives [regexp -all -inline -line {^set_driving_cell .*$} [read $channel]]
close $channel
if {$drives eq ""} {
    error "$drive_sdc holds no set_driving_cell"
}
set drive_file $work/drives_${mode}_$corner.tcl
set channel [open $drive_file w]
puts $channel [join $drives \n]
close $channel
foreach command $drives {
    if {![regexp {\[get_ports \{([^\}]+)\}\]$} $command -> ports]} {
        error "$drive_sdc: a driving cell on other objects than named ports: $command"
    }
    if {[llength [lmap port $ports {expr {$port in $clock_names ? $port : [continue]}}]]} {
        eval $command
    }
}
measure
set origins $starts
foreach command $drives {
    eval $command
}
write_figures $work/driven_${mode}_$corner.txt $corner $slew $load $slew [file tail $drive_sdc]
set origins {}

# The same ports in the open timer, which sign-off uses. It times some paths
# a few ps apart from this session (slews merged at gates with several inputs,
# the clock tree's wires), and the finishing step takes the worse of the two at
# the point that a top reads.
write_port_bounds $work/bounds_flow_${mode}_$corner.txt
set env(MODEL_DRIVES) $drive_file
set env(MODEL_BOUNDS_OUTPUT) $work/bounds_open_${mode}_$corner.txt
exec {*}$::env(MODEL_TIMING_COMMAND) flow/model_bounds.tcl > $work/bounds_open_${mode}_$corner.log 2>@ stderr

# Without the derates, for the ratio that the clock-to-output and insertion
# tables are scaled by
unset_timing_derate
write_figures $work/plain_${mode}_$corner.txt $corner $slew $load $slew [file tail $drive_sdc]

# A TOP'S VIEW OF THE DRIVEN PINS
# A top whose ports lead straight to the block's pins, linked to the abstract
# and the draft, with the same driving cells: the delay and slew that a top's
# timer gives each of the block's input pins. The draft has the pin
# capacitances of the finished model.
set top_verilog $work/top_${mode}_$corner.v
set channel [open $top_verilog w]
set directions {}
set bits {}
foreach port [get_ports -filter "direction == input || direction == output" *] {
    set name [get_full_name $port]
    set base $name
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    dict set directions $base [get_property $port direction]
    if {$base ne $name} {
        dict lappend bits $base $bit
    }
}
puts $channel "module ${design}_top ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
    set range ""
    if {[dict exists $bits $base]} {
        set indices [lsort -integer [dict get $bits $base]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $channel "  $direction $range$base;"
}
puts $channel "  $design block ([join [lmap base [dict keys $directions] {string cat . $base ( $base )}] {, }]);"
puts $channel "endmodule"
close $channel

set top_sdc $work/top_${mode}_$corner.sdc
set channel [open $top_sdc w]
foreach clock [all_clocks] {
    if {![$clock is_generated]} {
        set port [dict get $clock_ports [get_name $clock]]
        set period [sta::time_sta_ui [$clock period]]
        set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
        puts $channel "create_clock -name [get_name $clock] -period $period -waveform {$waveform} \[get_ports {$port}\]"
    }
}
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel "create_clock -name launch -period 1000"
puts $channel "set_input_delay 0 -clock launch \[all_inputs -no_clocks\]"
puts $channel "source $drive_file"
close $channel

set env(MODEL_TOP_LIBERTY) $draft
set env(MODEL_TOP_VERILOG) $top_verilog
set env(MODEL_TOP_SDC) $top_sdc
set env(MODEL_TOP_OUTPUT) $work/top_${mode}_$corner.txt
exec {*}$::env(MODEL_TIMING_COMMAND) flow/model_top.tcl > $work/top_${mode}_$corner.log 2>@ stderr

# FINISHED MODEL
exec python3 -B flow/model_finish.py --draft $draft --mode $mode \
    --derated $work/derated_${mode}_$corner.txt --grid {*}$grid_files \
    --driven $work/driven_${mode}_$corner.txt --plain $work/plain_${mode}_$corner.txt \
    --top $work/top_${mode}_$corner.txt --bounds-flow $work/bounds_flow_${mode}_$corner.txt \
    --bounds-open $work/bounds_open_${mode}_$corner.txt --output $views/${design}_${mode}_$corner.lib >@ stdout 2>@ stderr
