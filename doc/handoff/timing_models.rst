Timing models
=============

The block is delivered with Liberty models of two modes at two corners. Each model is written by
write_timing_model in a session of its own, with only that corner's libraries loaded, from the corner's
extracted SPEF and an SDC that leaves out set_driving_cell, because a driving cell on the clock port would
count into every arc.

=============================  ========  ===========  ==========================================
File                           Mode      Corner       Constraints
=============================  ========  ===========  ==========================================
auklet_dir_func_ss.lib         func      SS           constraints/views.sdc (func.sdc)
auklet_dir_func_ff.lib         func      FF           constraints/views.sdc (func.sdc)
auklet_dir_shift_ss.lib        shift     SS           constraints/views_shift.sdc (shift.sdc)
auklet_dir_shift_ff.lib        shift     FF           constraints/views_shift.sdc (shift.sdc)
=============================  ========  ===========  ==========================================

Every model names the cell auklet_dir, so the top loads one mode's model at a time. The functional
models are related to core_clk, and the cfg_* ports are related to it as well, since cfg_clk is divided
from it inside the block. The shift models are related to scan_clk. No model is written for the BIST
mode.

How the models are checked
--------------------------

``make model_check`` times the delivered netlist (auklet_dir.v) flat with each corner's SPEF and the same
SDC as the model, in one session for each mode and corner. It then reads the matching arcs from the
models and compares them port by port. Both sides are read at 20 ps slew on every input, clocks included,
and 5 fF load on every output. These are the settings MODEL_CHECK_SLEW and MODEL_CHECK_LOAD.

* Setup is the latest arrival at the port, relative to the capturing clock edge at the clock port, that
  meets every check. Hold is the earliest arrival relative to the launching edge.
* Clock to output is the time from the clock port edge to the output, late and early.
* Insertion delay is the earliest and latest arrival at a register or macro clock pin.

The flat sessions leave out the clock uncertainty, since the models carry none and the top adds its own.
They measure twice, with the SDC's derates and without them. The comparison fails when a model, a flat
figure file, a corner, a port group or any single arc is missing on either side, and when a line can't
be read.

We saw it fail on three bad inputs. With all 258 timing groups of mesh_fwd_valid and mesh_fwd_flit
deleted from a copy of auklet_dir_func_ss.lib, ``make model_check MODEL_CHECK_MODELS=COPY`` stopped with
517 errors such as "func ss: mesh_fwd_flit[0] early core_clk rise fall is timed flat but has no arc in
auklet_dir_func_ss.lib" and left the table below untouched. A shift FF model that was taken away and a
functional FF model cut short gave "auklet_dir_shift_ff.lib is missing" and "Liberty ends inside a
group". A flat figure file with a number replaced by text gave "can't read".

Results
-------

In each table, Model and Flat are the two figures at the port where they differ most, and Difference is
Model minus Flat. The last two columns give the largest difference against flat timing without derates.

.. include:: timing_models_table.rst

The header of the tables names the commit and the layout they were made from. The SRAMs have typical views
only, so every figure that rests on a path through a macro is an estimate.

What the comparison shows
-------------------------

* Setup and hold carry the SDC's 5% derates, and most groups agree with flat timing within 2 ps. The
  request ports differ most. On ``mesh_req0_valid`` the model asks for the data about 21 ps (SS) and 14 ps
  (FF) earlier than flat timing does, which is pessimistic. On the request flits the model's hold is up to
  9 ps (SS) and 7 ps (FF) lower than flat timing, which is optimistic, so the top must keep that much more
  hold margin at those ports. We have not found the cause of either.
* Clock to output and the insertion delays carry no derates. They agree with flat timing without derates
  within 1.5 ps, and with the derates flat timing is up to 50 ps later (late) and 48 ps earlier (early) at
  SS. The top must put its early and late derates (0.95 and 1.05) on the block's instance, or these arcs
  are optimistic for both setup and hold at the top.
* The output tables count the port's own wire inside the block, given as the output pin's capacitance
  (up to 8.6 fF), into the load. We read them at 5 fF plus that capacitance. Read at the bare 5 fF, the
  late clock to output of a forward flit came out 25 ps short.
* The reset ports have no usable arc. The SDC bounds ``core_rst_n`` and ``cfg_rst_n`` to 400 ps after the
  launching ``core_clk`` edge, without clock latency, and gives them no hold check. The models hold instead
  an ordinary setup or recovery arc against the capturing edge of each register that the pin reaches, clock
  latency included, and the largest of them (``core_rst_n`` into the clock switch's scan-side stages, on the
  falling edge of ``scan_clk``) differs from flat timing by over 300 ps. The top must apply the 400 ps bound
  of the delivered SDC to these ports and not rely on the model.
* In the shift mode ``test_mode`` is held at 1 by case analysis, so neither side has an arc. The top must
  hold it static in its own shift mode as well. ``scan_en`` and ``scan_in`` are held at 0 in the functional
  mode and have no arc in the functional models.

What was not checked
--------------------

The comparison reads the model's tables directly. It does not time a top with the model loaded, so the
top's own handling of derates and of the reset bound is not checked here. Only one slew and one load are
compared, and no model of the BIST mode is written or checked.
