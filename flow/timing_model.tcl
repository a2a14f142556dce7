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
# otherwise enter its tables.
set slew $::env(MODEL_SLEW)
set load $::env(MODEL_LOAD)
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set_clock_uncertainty 0 [all_clocks]
source flow/model_measure.tcl
write_figures $work/derated_${mode}_$corner.txt $corner $slew $load

# Setup and hold again at the other data slews of the constraint tables, with
# the clocks held at the reference slew, so that each column of a table can be
# set against flat timing.
set data_files {}
foreach data_slew {5 10 40 80 160 320} {
    set_input_transition $data_slew [all_inputs -no_clocks]
    set file $work/data_${mode}_${corner}_$data_slew.txt
    write_figures $file $corner $data_slew $load $slew
    lappend data_files $file
}
set_input_transition $slew [all_inputs]

unset_timing_derate
write_figures $work/plain_${mode}_$corner.txt $corner $slew $load

# FINISHED MODEL
exec python3 -B flow/model_finish.py --draft $draft --mode $mode \
    --derated $work/derated_${mode}_$corner.txt --plain $work/plain_${mode}_$corner.txt --data {*}$data_files \
    --output $views/${design}_${mode}_$corner.lib >@ stdout 2>@ stderr
