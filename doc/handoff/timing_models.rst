Timing models
=============

The block is delivered with Liberty models of two modes at two corners. Each model is made in a session of
its own, with only that corner's libraries loaded, from the corner's extracted SPEF and an SDC that leaves
out set_driving_cell, because a driving cell on the clock port would count into every arc.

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
from it inside the block. The shift models are related to scan_clk, and the shift constraints time every
port against it, so the shift models carry arcs on the functional ports too. No model is written for the
BIST mode.

Derates
-------

Every arc of every model carries the block's own derates, as flat timing of the block applies them: 1.05
late and 0.95 early on cells and nets, and 1.10 and 0.90 on the SRAM macros. Setup, hold, clock to output
and the insertion delays all follow this rule, so the top must set no derate on the block's instance. The
integration notes state the rule for the top.

How the models are made
-----------------------

The model writer gives a draft that needs three corrections, which we found by timing the draft's arcs
again in flat timing:

* It leaves the derates out of the clock-to-output arcs and the insertion delays. In release 1.0 these
  agreed with flat timing without derates within 1.5 ps, and flat timing with the derates was up to 50 ps
  later (late) and 48 ps earlier (early) at SS.
* It loses every path that passes from a full adder's CON output to its SN output (FAx1). The request
  ports feed the ingress order logic's adders (``u_req1_ingress.g_order``), so their worst setup and hold
  paths go through that arc. Without derates, the draft gives -240.1 ps for the setup of
  ``mesh_req0_valid`` (rise data, SS) and flat timing -220.5 ps. With the CON to SN arcs disabled, flat
  timing gives -240.09 ps, the draft's figure. The hold of ``mesh_req1_flit[29]`` (427.55 ps) matches in the
  same way. This is the 20.7 ps setup and 8.7 ps hold difference of release 1.0.
* At the ``mesh_ack`` inputs, whose port wires are long (12.4 fF at ``mesh_ack_flit[4]``), the draft's
  setup is about 2 ps short at 20 ps input slew, and more at larger slews. We did not isolate this further.

The differences on the request ports are the same without derates (19.6 ps setup, 8.2 ps hold), so the
derates on clock and data are not their cause. The worst setup path of ``mesh_req0_valid`` gets no clock
reconvergence credit in flat timing, and 20 ps is an index point of the constraint tables, so neither
reconvergence nor table interpolation explains them.

The writer cannot be changed, so ``flow/timing_model.tcl`` keeps its output as a draft in
``views/model/`` and times the same design flat in the same session. ``flow/model_finish.py`` then writes the
delivered model from the draft and those figures.

Flat figures, all at 5 fF on every output (MODEL_LOAD):

* Every arc at each pair of a clock slew and a data slew of 5, 10, 20, 40, 80, 160 and 320 ps (MODEL_SLEWS),
  49 pairs, with ideal ramps at the ports. The pair at 20 ps (MODEL_SLEW) is the reference.
* Every arc with the driving cells of the mode's delivered SDC on every input, clocks included. The clock ports
  are driven first alone, which gives each input's arrival ahead of its driving cell, and setup and hold then
  count from there, as a top counts them from its own port.
* The same with the derates removed, for the ratio below.
* Each driven port's latest and earliest arrival that meet every check (inputs) or its latest and earliest
  arrival (outputs), in this session and again in the open timer, which sign-off uses, on the delivered
  netlist and SPEF.

A top session with the abstract and the draft, whose ports lead straight to the block's pins under the same
driving cells, gives the delay and slew that a top's timer puts at each of the block's input pins.

Finishing, table by table:

* Each clock-to-output and insertion table is scaled by the ratio of flat timing with and without the
  derates for the same arc. On this layout the ratio is 1.05 (late) and 0.95 (early) on every arc, since no
  output path crosses an SRAM.
* Each point of a table is raised by as much as it is still optimistic against flat timing with ideal ramps,
  interpolated between the measured slews (setup and hold over both slews, clock-to-output and insertion over
  the clock slew).
* The point at which a top reads the table under the delivered SDC's driving cells (the clock pin's slew, and
  for setup and hold the data pin's slew) is added to the table's axes. It takes the value that flat timing
  gives with the driving cells, with the top's delays from its ports to the block's pins taken out, where the
  table would be optimistic there. Where the open timer is worse than the flow's timer at that port, by its
  bounds, the difference is added. The rest of the table reads as before.
* The reset ports' arcs are taken out of the functional models (see below).

No table is moved to the optimistic side, so pessimism in the draft stays. The session's log gives the number
of tables changed and the largest move of each kind, and the largest pessimism left at the added point.

The added point is needed because a Liberty pin is one lumped capacitance. Under the SDC's ``BUFx4_ASAP7_75t_L``
a top drives the 8.8 fF of ``mesh_ack_flit[3]`` or the 11.6 fF of ``scan_clk`` as a lumped load, while flat
timing drives the routed port wire, whose resistance lets the driver switch sooner and the far end later.
With ideal ramps at the same slews the models agree with flat timing (within 0.07 ps at 20 to 80 ps of clock
slew in shift mode at SS), so the clock slew alone was not the cause. The two timers differ by a few ps on some
paths: the open timer merges into a gate's output slew the slew of an input that carries no timed arrival, and
reads the SS clock tree about 0.9 ps later. The run record "Timing models completed for a driven port and
clock" gives the measurements.

At SS the largest moves were +8.81 ps (hold, ``mesh_req1_flit[26]``) and +7.68 ps (setup,
``mesh_gnt_credit``) on the grid, and +3.68 ps (hold, ``mesh_ack_flit[3]``) and +7.34 ps (setup in shift mode,
``mesh_gnt_credit``) at the added point, of which the open timer's share was 3.38 ps.

Reset ports
-----------

The functional SDC bounds ``core_rst_n`` and ``cfg_rst_n`` to 400 ps after the launching ``core_clk`` edge,
without clock latency, and gives them no hold check. The functional models carry no arc on these ports,
and the integration notes keep the rule. We chose this over an arc because a Liberty setup or recovery arc
is checked against the capturing edge one period later, with the top's clock latency to the block's clock
pin and the top's uncertainty in it, so the bound would change with the top's clock. The first stages that
the ports reach also include the clock switch's scan-side stages, clocked by the falling edge of
``scan_clk``, which hold still in functional mode. The draft's arcs were set against those stages and
differed from flat timing by over 300 ps.

``make model_check`` shows the bound as the top must apply it: the latest arrival at the port, after the
launching ``core_clk`` edge and without clock latency, that meets the 400 ps at every first stage. It is
163.1 ps at SS and 272.5 ps at FF (``core_rst_n``), as the table below gives it. In the shift models the
reset ports are ordinary inputs timed against ``scan_clk`` and keep their setup and hold arcs.

How the models are checked
--------------------------

``make model_check`` times the delivered netlist (auklet_dir.v) flat with each corner's SPEF and the same
SDC as the model, in one session for each mode and corner, under the SDC's derates and without clock
uncertainty, since the models carry none and the top adds its own. It then reads every arc from the models
at 20 ps slew on every input, clocks included, and 5 fF load on every output (MODEL_CHECK_SLEW and
MODEL_CHECK_LOAD, which follow MODEL_SLEW and MODEL_LOAD unless set).

* Setup is the latest arrival at the port, relative to the capturing clock edge at the clock port, that
  meets every check. Hold is the earliest arrival relative to the launching edge.
* Clock to output is the time from the clock port edge to the output, late and early. The output tables
  count the port's own wire inside the block, given as the output pin's capacitance (up to 8.6 fF), into the
  load, so they are read at 5 fF plus that capacitance.
* Insertion delay is the earliest and latest arrival at a register or macro clock pin.

Pessimism is the model's margin over flat timing: model minus flat for setup, hold, late clock to output
and the latest insertion delay, and flat minus model for the early ones. The check fails when any single
arc has a pessimism below -1 ps, when a functional model carries an arc on a reset port, when flat timing
finds no bound on a reset port, and when a model, a flat figure file, a corner, a port group or any single
arc is missing on either side or a line can't be read.

On the release 1.0 models (``make model_check MODEL_CHECK_MODELS=`` a copy of them) it failed with 67
errors, among them::

    ERROR: func ss: mesh_req0 setup, 2 arcs optimistic by up to 20.7 ps, at mesh_req0_valid, fall data, rise core_clk (model -190.9, flat -170.2)
    ERROR: func ss: mesh_req0 hold, 5 arcs optimistic by up to 8.7 ps, at mesh_req0_flit[40], rise data, rise core_clk (model 460.9, flat 469.6)
    ERROR: func ss: mesh_fwd clock to output, late, 258 arcs optimistic by up to 47.2 ps, at mesh_fwd_flit[46], rise data, rise core_clk (model 947.7, flat 995.0)
    ERROR: func ss: core_clk insertion, latest, 2 arcs optimistic by up to 33.4 ps, at fall at port, fall at pin (model 667.9, flat 701.3)
    ERROR: func ss: auklet_dir_func_ss.lib has the reset arc core_rst_n setup scan_clk fall rise, which the top would apply in place of the maximum delay
    ERROR: shift ff: scan_clk insertion, earliest, 4 arcs optimistic by up to 4.4 ps, at fall at port, fall at pin (model 88.4, flat 84.0)
    model check: FAILED, 67 errors

The release 1.1 models passed, and also at 10 ps and 2 fF, 40 ps and 10 fF, and 80 ps and 20 fF, where the
clock slew moves with the data slew. The earlier bad inputs still fail as before: a model with a port's
timing groups deleted, a missing or truncated model, and a flat figure file with a number replaced by text.
The models completed for a driven port and clock pass at the same four points.

The check reads the models with ideal ramps at the ports, in the flow's timer. The points that a top reads
under the delivered SDC's driving cells are compared by ``make top_check``, in the open timer, against flat
timing of the delivered netlist and SPEF under the delivered SDC (integration notes, "At the top").

Results
-------

In each table, Model and Flat are the figures of the arc with the least pessimism in its group. The
pessimism is close to zero wherever the finishing step moved a table, and it is the draft's own pessimism
elsewhere.

.. include:: timing_models_table.rst

The header of the tables names the commit and the layout they were made from. The SRAMs have typical views
only, so every figure that rests on a path through a macro is an estimate.

What was not checked
--------------------

* The finishing step and the check use the same timer on the same parasitics, the first on the database
  and the second on the delivered netlist. The check therefore confirms the delivered models against flat
  timing of the delivered netlist, not the timer itself. The open timer enters the models only through each
  port's bounds at the added point, the worst of the port's clock edges for each data edge.
* The tables are set at 49 pairs of clock and data slews and at the one point that the delivered SDC's driving
  cells give. Another driving cell, or a top's own tree at a clock pin, reads the tables elsewhere, where the
  port wire under that driver is not counted. At the ``mesh_ack`` inputs and at ``scan_clk`` the SDC's own
  driving cell showed up to 3.7 ps and 4.5 ps of it, so such a top may be optimistic by about as much.
* Clock to output is set against flat timing at 5 fF only. Output loads above 20 fF are not compared.
* No model of the BIST mode is written or checked.
