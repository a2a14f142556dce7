Top-level timing session with the delivered views
=================================================

Release 1.1 left a top-level timing session with the delivered views unrun. ``make top_check``
(``scripts/top_check.py``) now runs one, and this record gives its first runs. They read the views that the
release run of release 1.1 (commit ``b5d628e``, 25 December, views written at 03:46) wrote; nothing in the
layout or the views changed.

The check
---------

For each modelled mode (functional and shift) and each corner (SS and FF), a session of its own:

- Top: a module whose ports carry the block's port names and lead straight to the block's pins. The block links
  to its abstract (LEF) and that mode's timing model at that corner, with the platform's cells loaded.
- Top SDC: the block's clocks on the top's clock ports, propagated, with the block's uncertainty; the delivered
  SDC's driving cell, output load and case analysis on the top's ports; the delivered SDC's port budgets, with
  each reference register replaced by a virtual clock whose source latency is that register's clock arrival
  (late where an input is launched, early where an input is checked for hold and at both checks of an output, as
  the block's SDC counts them); the reset bound at the block's pin; and the multicycle paths of the AXI4-Lite
  pins from the integration notes.
- Flat timing: the delivered netlist and SPEF under the delivered SDC of the mode, in the open timer, one corner
  a session. It gives the reference registers' arrivals, checked alike from up to three inputs each, and the
  worst setup and hold slack of every port.

It fails on a port that flat timing times and the top does not, on negative slack at the top, and on a top slack
more than 1 ps above flat timing's. A port on no timed path in either is counted as not read. In shift mode the
open timer leaves the registers behind the ``cfg_clk`` gate unclocked, since the gate's test enable is held at 1;
those ports have no flat figure and are counted apart. Four sessions take about 10 minutes on 4 threads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (25 December)
     - top SDC
     - result
     - what it showed
   * - 09:26
     - as the integration notes give it
     - FAIL, 783 failures, all of them optimism over 1 ps
     - every port that flat timing times is timed at the top, with positive slack; the AXI4-Lite ports read
       +419.0 ps (inputs) and +485.5 ps (outputs) at SS, 73.7 and 84.5 ps below flat timing
   * - 09:38
     - without the AXI4-Lite multicycle paths (``TOP_CHECK_ARGS=--no-multicycle``)
     - FAIL, 927 failures
     - least setup slack at SS of -414.3 ps at the AXI4-Lite inputs (``cfg_awvalid``) and -347.8 ps at the
       outputs (``cfg_rdata[31]``), where flat timing reads +492.7 and +570.0 ps; at FF -230.7 and -190.7 ps

Both ran the check as committed, on 4 threads, in about 10 minutes each. The second run is the check's failure
on a bad input: the top's timer pairs each launch of a 600 MHz register with the next ``core_clk`` edge at the
block's pin, half the time that the block's ``cfg_clk`` gives.

Where the models are optimistic
-------------------------------

Optimism over 1 ps in the run of 09:26, by mode, corner and port group (top slack less flat slack, worst pin):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - none
     - ``mesh_ack``: 7 pins, up to 3.7 ps (``mesh_ack_flit[3]``); credits: 2 pins, up to 1.1 ps
       (``mesh_gnt_credit``)
   * - func, FF
     - none
     - ``mesh_ack``: 7 pins, up to 3.0 ps
   * - shift, SS
     - inputs of every group, 4.6 to 4.7 ps; credits up to 7.3 ps (``mesh_gnt_credit``); slack over 4.5 ns
     - outputs of every group, 4.1 to 4.7 ps
   * - shift, FF
     - inputs of every group, 3.3 to 3.6 ps
     - outputs of every group, 3.3 to 3.6 ps

At ``mesh_ack_flit[3]`` (SS, hold), the two sessions were read path by path. The driving cell drives the
model's lumped 8.8 fF pin in 12.5 ps with a 28.8 ps slew, and the routed port wire in flat timing in 17.1 ps
with a 33.4 ps slew. The model then requires the data at the pin from 519.8 ps after the clock edge, flat
timing from 528.1 ps at the driver's output; flat timing's 4.7 ps later arrival leaves 3.7 ps of the 8.3 ps.
The models are completed against flat timing only at 20 ps input and clock slews with no driving cell
(``make model_check``), which the ``mesh_ack`` ports' long wires (up to 12.4 fF) make farthest from a driven
port.

In shift mode the offset is nearly the same at every port, so it lies at the clock pin. In the top session the
driving cell gives ``scan_clk``'s 11.6 fF pin a 41.7 ps slew at SS (``scan_out[0]``, hold), twice the 20 ps
clock slew at which the models are completed; the functional models' ``core_clk`` pin, 1.8 fF, gets 14.6 ps.
To test that, six ports were timed again at SS in shift mode with ``scan_clk`` at a 20 ps transition in place
of the driving cell, in the top and in flat timing alike, with the top's virtual clocks moved to the reference
arrival that flat timing then gives (20.2 ps earlier late, 17.9 ps early). The outputs' hold then agreed within
0.4 ps (``scan_out[0]``, ``mesh_fwd_flit[21]``) and the inputs' setup within 0.7 ps (``scan_in[4]``,
``mesh_req1_flit[5]``), where the full run had read 4.5 to 4.7 ps. ``mesh_gnt_credit``'s setup stayed 3.3 ps
optimistic and ``mesh_ack_flit[3]``'s hold 2.9 ps, as at the functional ``mesh_ack`` inputs. The other shift-mode
ports were not timed this way.

The check stays in, and the item is listed in ``signoff/pending``. The integration notes ("At the top") give the
top the multicycle paths and ask it for 4 ps more hold margin at the ``mesh_ack`` inputs, and 5 ps in shift mode
at the block's outputs, until the models are completed for a driven port and clock.

The models were then completed for a driven port and clock, and the check passes since (run record "Timing
models completed for a driven port and clock").

Also corrected
--------------

- The integration notes gave the reset ports' latest arrival as 181 ps (SS) and 281 ps (FF), figures of
  release 1.0; the model check of release 1.1 gives 168.6 and 274.0 ps, which the notes now state.
- The integration notes said that the delivered SDCs hold no driving cell. They drive every input from a
  ``BUFx4_ASAP7_75t_L``, as the block's sign-off does; only the timing models are written without one.
