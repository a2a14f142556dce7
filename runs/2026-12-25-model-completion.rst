Timing models completed for a driven port and clock
===================================================

The top-level check (run record "Top-level timing session with the delivered views") found the release 1.1
timing models optimistic under the delivered SDC's own port environment: at the functional hold of 7
``mesh_ack`` inputs by up to 3.7 ps, and in shift mode at nearly every port by 3.3 to 7.3 ps. This record gives
the cause as measured, the change to the models' writing step, and the runs. The layout, the netlist, the SPEF
and the SDCs are those of release 1.1 (commit ``b5d628e``). Only the four Liberty models were written again, by
``make views`` at commit ``fb73fec``.

Cause
-----

We timed the same arcs in three ways: flat with ideal ramps at the ports, flat with the delivered SDC's
``BUFx4_ASAP7_75t_L`` on every input, and at a top with the draft model under the same driving cell.

- The data pin. A Liberty pin is one lumped capacitance. The top's timer drives the 8.8 fF of
  ``mesh_ack_flit[3]`` in 12.5 ps to a 28.8 ps slew. Flat timing drives the routed port wire, whose far end
  is later and slower (41.8 ps at the first buffer). With ideal ramps at the slews that the top sees (14.6 ps
  clock, 28.8 ps data) the model reads 508.83 ps of hold, as flat timing does. With the driving cell, flat
  timing needs the data at the driver's input 3.3 ps later than the model, at SS.
- The clock pin. The same holds at ``scan_clk``, whose 11.6 fF of port wire lets the driving cell switch
  sooner than into a lumped pin: the top puts 17.8 ps of driver delay and a 41.7 ps slew on the pin, and flat
  timing brings the clock to the tree about 4.5 ps sooner. ``scan_out[0]``'s earliest output is 867.2 ps
  after the edge in flat timing and 871.1 ps at the top. With ideal ramps at 20, 40, 41.7 and 80 ps of clock
  slew, the shift models agree with flat timing within 0.07 ps at SS, so the clock slew itself was not the
  cause.
- The timers. The models are measured in the flow's timer, the check and sign-off time in the open timer,
  and the two differ by a few ps on some paths. At ``mesh_gnt_credit`` in shift mode, the open timer merges
  into a NOR2's falling output the 92.9 ps slew of an input that carries no timed arrival, which the flow's
  timer reads as 16.4 ps. The output slew is 31.7 ps against 23.4 ps, and the next buffer 2.8 ps slower,
  3.4 ps of setup in all. The SS clock tree reads about 0.9 ps later in the open timer, which showed as up
  to 0.97 ps of hold at the functional inputs once the driven points were set.

Fix
---

The models' writing step (``flow/timing_model.tcl``, ``flow/model_finish.py``) now does this for each mode and
corner:

- It times every arc flat at the 49 pairs of clock and data slews from 5 to 320 ps, and raises each point of
  a table that is optimistic against them. Before, setup and hold were set at 7 data slews with the clock at
  20 ps.
- It applies the delivered SDC's driving cells, the clock ports first alone, and times every arc again, with
  setup and hold counted from each input's arrival ahead of its driving cell.
- It takes each port's bounds in the open timer as well (``flow/model_bounds.tcl``), and keeps the worse of
  the two timers.
- A top session with the abstract and the draft (``flow/model_top.tcl``) gives the slew and delay that a top's
  timer puts at each of the block's pins under the same driving cells. That point is added to the axes of
  every table, with the value that flat timing needs there.

No table is moved to the optimistic side. The four models took 4.2 to 5.2 minutes each to write (18.7 minutes
for ``make views``), against 11 to 14 seconds before, most of it in the open timer's session.

Runs
----

``make top_check`` on 4 threads, before on the release 1.1 models (25 December, 12:30, 11 minutes) and after
on the models written at commit ``fb73fec`` (16:24, 10.6 minutes). Checks over the 1 ps limit, and the
largest optimism (top slack less flat slack):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - before
     - after
   * - func, SS
     - 9 fail, 3.68 ps (``mesh_ack_flit[3]`` hold)
     - 0 fail, 0.01 ps
   * - func, FF
     - 7 fail, 2.96 ps (``mesh_ack_flit[3]`` hold)
     - 0 fail, 0.01 ps
   * - shift, SS
     - 383 fail, 7.34 ps (``mesh_gnt_credit`` setup)
     - 0 fail, 0.01 ps
   * - shift, FF
     - 384 fail, 3.56 ps (``mesh_fwd_flit[46]`` hold)
     - 0 fail, 0.01 ps

Intermediate runs of the same day showed each part of the cause. With the driven points set from the flow's
timer alone, one check still failed (``mesh_gnt_credit`` setup, shift SS, 3.4 ps), and the functional hold
at SS read up to 0.97 ps of optimism at ``mesh_fwd_credit`` and ``cfg_clk_phase``, just inside the limit. The
open timer's bounds took both out.

Other checks of the new models:

- ``make model_check``: passes, every group, corner and arc compared (20 seconds). Read with ideal ramps at
  20 ps, the clock-to-output tables at SS are now up to 0.6 ps pessimistic (late) and 0.3 ps (early), since
  the added point lies between the 0 and 40 ps rows and the interpolation carries part of its move to 20 ps.
  At 10 ps and 2 fF, 40 ps and 10 fF, and 80 ps and 20 fF it passes too.
- ``make views_check``: PASS, 3 modes at 2 corners, every row within 2 ps (5.5 minutes). The SDCs and SPEF
  are unchanged.
- ``TOP_CHECK_ARGS=--no-multicycle make top_check``: FAIL with 144 failures, all at the AXI4-Lite ports, as the
  check must without the multicycle paths. The least setup slack at SS is -414.6 ps (``cfg_awvalid``) and
  -348.0 ps (``cfg_rdata[31]``), at FF -230.8 and -190.8 ps (12.5 minutes).

Margin left
-----------

The closest port of each group reads 0.0 ps of pessimism, except where the check's budgets give every port
of the group a margin of their own (the first item below, and 1.2 ps at the reset bound). The largest, per
group, are those of the release 1.1 models within 0.2 ps:

- 37 to 101 ps at the outputs' setup and at the AXI4-Lite inputs. They come from the check's budgets, not
  from the models. At the outputs' setup flat timing takes the reference register's late clock arrival
  (656.4 ps at SS in functional mode) where the top's virtual clock takes the early one (573.4 ps), and at
  the AXI4-Lite inputs flat timing credits 73.9 ps (SS) of the clock path that the reference register shares
  with the capturing register.
- Up to 13.4 ps (SS) of hold at the request inputs in functional mode, and 16.8 ps in shift mode, where the
  open timer lets the data arrive that much earlier than the flow's timer and the models keep the flow's
  figure.
- 2.1 to 2.7 ps of hold at the shift-mode inputs, where the driven ``scan_clk`` reaches the tree sooner than
  the ideal ramp of the same slew, and the models keep the ideal ramp's figure.

Not run
-------

- Driving cells other than the delivered SDC's, and a top's own clock tree at the block's clock pins. Such a
  top reads the tables away from the added point, where the port wire under its driver is not counted (up to
  3.7 ps at the ``mesh_ack`` inputs and 4.5 ps at ``scan_clk`` under the SDC's driver).
- Output loads above 20 fF, the TT corner, and a BIST-mode model, as before.
- The open timer's bounds are per port and data edge. A port whose arcs run to both clock edges takes the
  worse edge's difference on both.
- The sign-off command and CI were not run.
