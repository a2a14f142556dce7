Auklet-DIR integration notes
============================

Auklet-DIR is placed once in every tile, with the tile's mesh stop against its north edge. It talks to the
mesh stop over two request channels, an ack channel and two output channels, takes its configuration over
AXI4-Lite from the tile, and is tested through a scan port and memory BIST. The ports, flits and registers
are given in the Auklet-DIR interface specification, and the slice's clocks, resets and floorplan in the
Auklet-DIR specification.

Pins, layers and keep-out
-------------------------

The block is 325.134 x 260.280 um. Its signal pins are on two edges, and the hand-off page "Pin map" gives
each port's side, layer and span along the edge, from the routed DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - north
     - M5
     - 588
     - ``mesh_`` channels, ``core_clk`` and ``core_rst_n`` at the centre. Request 0 and the forward channel
       lie to the west of them, request 1, the acks and the grant channel to the east
   * - west
     - M4
     - 143
     - AXI4-Lite, ``cfg_clk_phase``, ``cfg_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out``, between 175 and 258 um from the south-west corner

The top may use the layers over the block as follows. The abstract check (hand-off page "Abstract check")
places the abstract in an empty top and confirms each row.

.. list-table::
   :header-rows: 1

   * - layers
     - over the block
   * - M1 to M4, and the threshold-voltage implants
     - obstructed, except over the keep-out and the signal pins on M4 along the west edge
   * - M5 to M7
     - obstructed, except the signal pins on M5 along the north edge
   * - M8
     - obstructed. The block's M8 straps are 0.48 um wide and 0.06 um apart, so there is no track between them
   * - M9
     - the block's ``VDD`` and ``VSS`` straps, 1.8 um wide every 5.6 um, which are the abstract's supply pins,
       and a band along the west (1.4 um) and east (0.734 um) edges, which is obstructed

No obstruction covers a pin's shape on the pin's layer. On M9 the top may do two things over the block:

- Connect its supply to the straps from above, with V9 vias from its own Pad-layer straps anywhere along a
  block strap of the same net. The abstract check draws such a grid (Pad straps 2 um wide every 20 um) and
  lands 1495 vias on the 115 straps.
- Leave the rest of M9 alone. The 1.0 um between neighbouring straps is the wide-metal spacing for straps of
  this width, so no wire of the top fits there, and the edge bands are obstructed. The top must not route
  signals or its own M9 straps across the block, because M9 there belongs to the block's grid, whose
  straps already fill it up to that spacing.

The keep-out for the tile's process and thermal monitor is 30 x 30 um, centred at 40% of the block's width and
55% of its height from its south-west corner, at (115.054, 128.154) to (145.054, 158.154) um. The block has no
cells and no M1 to M4 shapes there, so the monitor may use the base layers and M1 to M4 inside it. The block's
signal wires and power straps on M5 to M9 cross it, and the monitor must allow for them.

Every shape of the block lies inside its outline on every layer, in the GDS and the abstract alike. The rows
along the south and north edges hold no cells, so the rails, their via stacks and the cells stay a row height,
less half a rail, inside those edges. On the north edge, which the mesh stop abuts, only the M5 signal pins
reach the edge, and every other shape is at least 0.031 um inside it. The M7 straps and their supply pins reach
the south edge, and the M1 and M2 rails, the M8 straps and the cells at the row ends reach the west and east
edges. These figures are printed by ``make check_outline`` on the layout of commit 4992c22.

Mesh stop
---------

Every channel carries one flit for one credit, and a credit is a pulse of one cycle. All five channels are
timed on ``core_clk`` with 330 ps outside the block, in and out.

.. list-table::
   :header-rows: 1

   * - channel
     - credits
     - the mesh stop must
   * - request 0, request 1, ack
     - the slice returns 8 on each after a core reset, one a cycle, once its initialisation walk has ended
       (fewer on the request channels when BIST starts in those cycles), and then one for each flit that
       leaves its buffer
     - start each count at zero on a core reset, and send a flit only with a credit in hand
   * - forward, grant
     - the slice's counters start at zero on a core reset and hold up to 15
     - send its first credits only after it has seen the slice's first request credit, never give the slice
       more than 15 at a time, and return credits without waiting on the slice's request or ack channels

The output channels must always drain. A mesh stop that waits for the slice to take a request before it
frees a forward or grant buffer can deadlock the slice.

The rule on the first forward and grant credits exists because the slice's egress counters are held in
reset until the core logic's reset ends, four core edges after ``core_rst_n`` rises (counting the edge that
samples the pin), and the mesh stop can't see when that is. A credit sent earlier is lost, and the output
channel would then run short of credits for good.

Credit turnaround
~~~~~~~~~~~~~~~~~

8 credits cover a loop of 8 cycles at one flit a cycle. The flit is at the slice's port in cycle 0, and when
the slice takes it at once its credit is at the port in cycle 2. The mesh stop's next flit on that credit must
reach the port at most 6 cycles later. The longest mesh-stop turnaround that 8 credits cover is therefore 6
cycles, from the credit at the slice's port to the flit that uses it. The testbench's mesh stop takes 3, and
the sustained workload was also run at 6 (1.813 requests a cycle, ``make extra_benches``). A mesh stop with a
turnaround of t cycles longer than 6 sends at most 8 / (2 + t) flits a cycle on that channel.

For one flit a cycle on an output channel, the mesh stop must give the slice at least as many credits as the
cycles from a flit at the slice's output to the next flit that its returned credit allows, and at most 15.

Grants and forwards
~~~~~~~~~~~~~~~~~~~

- A grant flit holds two grant slots, each with its own valid bit and destination. The mesh stop delivers
  each valid slot to its cluster on its own. Slot 1 is valid only when slot 0 is.
- An invalidation names its clusters in a 64-bit vector, and the mesh stop sends it to each of them.
- The forward and grant channels are not ordered against each other in the mesh.

Clusters
--------

Every cluster that sends requests to this slice must keep these rules.

- A cluster that receives an invalidation for a line whose read it has outstanding acks the invalidation,
  uses the grant that then arrives once, and does not cache the line. This is how the unordered forward and
  grant channels stay coherent.
- Every invalidation and every forward is acked, with the transaction ID it carried. A cluster may drop a
  shared copy without telling the slice, and it still acks an invalidation of that line. The slice holds the
  line, and one of its 32 table entries, until the last ack arrives.
- A releasing owner that receives a forward passes the line to the waiter the forward names, and then sends
  a handoff ack.
- A retry grant changes nothing in the directory, and the request may be sent again.
- On a core reset of the slice every cluster must be reset, or drop every line and lock homed in this slice,
  before the slice returns its first request credit. The slice forgets every owner and sharer in a core reset,
  so a cluster that kept a lock in E would share it with the next owner.

The clusters ack in 4 to 12 cycles in the sustained workload. Slower acks keep table entries longer and lower
the throughput, but they are not an error.

Clocks
------

``core_clk`` is the tile's 1.2 GHz clock. It must run whenever either reset is asserted or released.

The functional timing models give the insertion delay of ``core_clk`` from the port to the block's clock pins.
The earliest pins are the clock switch's core-side stages, which hang on the port buffer, and the latest are
registers of the core tree. The SRAM clock pins of each bank lead its registers by at least 60 ps at FF. The
figures below carry the block's derates, as every arc of the models does (see Timing models).

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (switch stages)
     - latest (registers)
   * - SS
     - 27.7 ps
     - 670.9 ps
   * - FF
     - 17.1 ps
     - 407.8 ps

``cfg_clk_phase`` comes from the tile's clock controller and gives the slice the phase of the tile's 600 MHz
AXI4-Lite clock. It must be high in every core cycle that begins at a rising edge of that clock, and low in
the others. The slice registers it on every core edge, and its own ``cfg_clk`` rises on the following edge,
which is the next rising edge of the tile's AXI4-Lite clock. ``cfg_clk_phase`` must toggle whenever
``core_clk`` runs, through both resets, because the slice's divider has no reset and ``cfg_clk`` runs through
both. It is timed on ``core_clk`` with 330 ps outside the block.

The AXI4-Lite ports are timed against ``cfg_clk`` with 830 ps outside the block, in and out. A
``cfg_clk_phase`` of the wrong parity would leave those ports 3 ps.

``scan_clk`` is the 100 MHz shift clock from the test pin, asynchronous to ``core_clk``. A glitch-free switch
in the slice selects it as the root clock while ``test_mode`` is high. Each side of the switch has two stages
on the falling edge of its own clock, and a side opens only after the other side has closed. Once the first
core reset has set the switch, no order of ``core_rst_n``, ``test_mode``, ``scan_clk`` and ``core_clk``
puts a pulse shorter than a source's phase on the root. This rests on each first stage seeing the other side's
stages and enable latch, and ``test_mode``, well within a period of its own clock. Those wires are bounded at
400 ps with clock latency ignored, and ``make switch_crossing`` times them on the routed layout at SS and FF
with neither side held by case analysis.

- ``test_mode`` changes on a ``scan_clk`` edge, as its 5 ns budget against ``scan_clk`` assumes.
- ``scan_clk`` runs for at least 4 cycles before and after every change of ``test_mode``, and ``core_clk``
  runs until the switch has handed over, 2 ``scan_clk`` cycles and 3 ``core_clk`` cycles after the change at
  most. If ``scan_clk`` stops too early when ``test_mode`` falls, the root clock stays stopped until
  ``core_rst_n`` is asserted.
- ``scan_clk`` idles low. A ``scan_clk`` stopped high holds the root high until it falls, and only then can a
  core reset hand the root back to ``core_clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - minimum length
     - clears
     - keeps running
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - the slice's traffic state, counters and BIST state, then walks the directory
     - the AXI4-Lite slave, ``cfg_clk``
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - the AXI4-Lite slave
     - all traffic, the counters and BIST

Both pins are asynchronous and active low. Both are held off in test mode, so a reset must be applied after
leaving test mode. The minimum length of ``core_rst_n`` then counts from the moment that ``core_rst_n``,
``test_mode`` and ``scan_clk`` are all low. ``core_rst_n`` may fall before or after ``test_mode``, with
``scan_clk`` running or stopped low.

- At power-up both pins are asserted together, with ``test_mode`` low, ``core_clk`` running and ``scan_clk``
  low or running. Until the first core reset has set the clock switch its state is undefined, and the root
  may carry short pulses. The switch is set at the second ``core_clk`` fall after ``scan_clk`` is first low
  in that reset, and the 16 cycles count from there. ``cfg_rst_n`` alone is meaningful only after one core
  reset.
- ``core_rst_n`` also resets the mesh stop's credit counters and buffers for this slice, so that both ends of
  every channel start together. Requests in flight are lost.
- The first request credit leaves about 260 core cycles after ``core_rst_n`` rises, once the walk of 256 sets
  has ended. Every cluster must have been reset, or have dropped its lines homed here, by then. We recommend
  holding ``core_rst_n`` low until the clusters have finished rather than relying on the walk's length.
- From at most three ``cfg_clk`` cycles after ``core_rst_n`` falls until the walk has ended, the slice holds
  ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` low, so the tile's master waits. An access that the
  slave took just before the reset completes, and a ``CONTROL`` write taken then may act once or be lost.
  ``STATUS[0]`` shows the end of the walk.
- ``cfg_rst_n`` is the reset of the tile's AXI4-Lite domain, and the tile's master must be reset with it.

Memory BIST at bring-up
-----------------------

BIST erases the directory, so it is a bring-up operation, run before traffic or followed by a core reset.

1. Write 1 to ``CONTROL[0]``. The slice stops taking requests and returning request credits. Acks go on, and
   the clusters must keep acking until every open transaction has ended.
2. Poll ``STATUS``. ``STATUS[1]`` is high while BIST runs, and ``STATUS[2]`` rises at the end, about 2,600
   core cycles after the start when no transaction was open.
3. Read ``BIST_FAIL``. Each bit is one macro, 1 for a failure, in the order of the BIST map.
4. Apply a core reset, with the cluster rule above, before sending requests again. Until then the request
   ports stay closed (``STATUS[4]``), and requests that the mesh stop still holds are lost at that reset.

Scan test
---------

The hand-off page "Scan chains" defines the 16 chains (``scan_in[n]`` to ``scan_out[n]``, 1,105 or 1,106
flops each), their polarity, lockups and flop order, and the test settings. In test mode the clock switch puts
``scan_clk`` on the root, so shift and capture are timed on ``scan_clk`` against 5 ns outside the block, in and
out. The shift-mode timing models (``auklet_dir_shift_ss.lib`` and ``auklet_dir_shift_ff.lib``) give the
setup and hold of ``scan_in`` and ``scan_en`` and the clock-to-output of ``scan_out`` against ``scan_clk``.
``test_mode`` has no arc in them, because shift mode holds it at 1. The top must keep it static through shift
and capture and change it only as the Clocks section says.

Power and IR drop
-----------------

The sustained workload of the testbench draws 172.4 mW at the typical corner (0.7 V, ``core_clk`` at
1.2 GHz), measured by sign-off in the sign-off run of commit ``d2184f2``, on the routed layout with extracted
parasitics and the simulated activity of every pin over the whole 13.6 us run, reset and the initialisation
walk included. The SRAM and register clocks are gated, so the figure follows the traffic: by the project's own
analysis of the routed netlist, the testbench's latency run draws 132.7 mW and its BIST run, which clocks
every macro while March C- runs (2,560 of its 5,221 cycles), 194.2 mW.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
   * - SRAM macros, estimate
     - 139.3
   * - registers
     - 10.7
   * - clock network
     - 9.6
   * - combinational logic
     - 12.8

The SRAM figure is the kit's typical-only views (31.3 mW, nearly all clock-pin power, charged on every edge
of a macro's gated clock) with the specification's 4 mW for each 256x128 macro and 1.5 mW for each 256x32
macro (108 mW) added on top, which is how sign-off counts a macro's stated power. Both parts are estimates,
and the SRAM share is likely overstated by up to the views' part.

The block's static IR drop at that power is 1.23% on ``VDD`` (8.6 mV) and 1.30% on ``VSS`` (9.1 mV), against
its limit of 3%. In the March C- window of the BIST run, at 245.0 mW, it is 1.74% on ``VDD`` (12.2 mV) and
1.91% on ``VSS`` (13.4 mV) (``make ir_bist``). Both are computed from ideal supplies at 35 ``VDD`` and 30
``VSS`` feed points on the M9 straps, one under each assumed package bump: a bump of each supply every 50 um
in x and y, the first ``VDD`` bump 25 um from the south-west corner in both directions and the ``VSS`` bumps
offset 25 um from them, with a column of ``VDD`` bumps at the east edge. The drop from the chip's supply to
those points (package, bumps and any grid above the block) belongs to the chip and adds to the block's own,
which leaves it about 1.1% (7.6 mV) of the 3% during BIST. If the chip feeds the block elsewhere or more
sparsely, the block's drop must be computed again with those feed points.

Hand-off
--------

``make handoff_views`` collects every file that the chip team receives in ``build/handoff``, with a
``SHA256SUMS`` file. The views are written from the routed database by ``make views``, each timing model and
each corner's SPEF in a session of its own that loads only that corner's libraries, because with both
corners loaded the FF model takes the SS clock-to-output and would hide hold misses at the top.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - checked against
   * - ``auklet_dir.gds``
     - the routed block, with fill
     - the sign-off DRC and LVS
   * - ``auklet_dir.lef``
     - the abstract: signal pins as placed, ``VDD`` and ``VSS`` pins on the M9 straps, obstructions on M1 to
       M8 with M1 to M4 and the implants open over the keep-out, and every pin's shape cut out of the
       obstruction on its layer
     - ``make check_abstract``: the abstract in an empty top, layer by layer, its 731 signal pins and the
       M9 straps against the routed DEF by name, layer and position, and a grid of the top connected to
       every strap. ``make check_outline``: every shape of the GDS inside the die
   * - ``auklet_dir.v``
     - the final netlist with the scan chains stitched, without fillers and taps
     - written from the database whose DEF sign-off proves equal to the RTL. The model and SDC checks link
       and time it
   * - ``auklet_dir_ss.spef``, ``auklet_dir_ff.spef``
     - the parasitics of the routed block, extracted from the DEF that sign-off reads, with sign-off's
       extractor, rules file and via resistances
     - ``make spef_check``: total capacitance of each file within 1% of sign-off's own extraction. The SDC
       check times the views on them
   * - ``auklet_dir_func_ss.lib``, ``auklet_dir_func_ff.lib``, ``auklet_dir_shift_ss.lib``,
       ``auklet_dir_shift_ff.lib``
     - timing models of functional and shift mode at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``make model_check``: each arc against flat timing of the delivered netlist and SPEF (see Timing
       models)
   * - ``auklet_dir_func.sdc``, ``auklet_dir_bist.sdc``, ``auklet_dir_shift.sdc``
     - the constraints of each mode as the timer holds them on the routed block: clocks, the generated clock,
       uncertainty, derates, port delays with their reference register, case analysis, and each exception
       with its written reason
     - ``make views_check``: each loaded alone on the delivered netlist and SPEF at SS and FF, against the
       slack of the whole sign-off run. A difference over 2 ps must come from sign-off's choice of reference
       register alone
   * - ``bist_map.rst``
     - for each macro its instance, bank, collar and ``BIST_FAIL`` bit
     - generated from the final DEF and the RTL's collar wiring
   * - ``scan_chains.rst``, ``scan_chains.txt``
     - the scan chain definition
     - ``make scan_shift``: a pattern shifted through every chain of the routed netlist

The BIST map and the scan chain definition are generated from the final design. The bit order of
``BIST_FAIL`` is fixed by the interface specification and does not depend on the layout.

- The SDCs drive every input from a ``BUFx4_ASAP7_75t_L`` and load every output with 5 fF, as the block's
  sign-off does. Each port
  delay names the register whose clock arrival it counts from, and the file's header gives that arrival at SS
  and FF. The sign-off run chooses that register again at each corner, so its slack can differ from the
  delivered SDC's by a few ps.
- The PDK's extraction rules hold one process corner, so the two SPEF files contain the same resistance and
  capacitance, as sign-off's SS and FF extractions do. Each is named for the models it goes with.
- The SPEF files come from the same extraction as sign-off's timing: OpenROAD's extractor on the final DEF, the
  platform's ``rcx_patterns.rules`` with its one model selected as the process corner, and the via resistances
  of the platform's ``setRC.tcl`` on the cut layers, for which the technology LEF gives none. The router's own
  extraction read 7.4% more capacitance on the same layout under every setting tried, so it is used for
  neither the routed stages nor the views.
- SRAM timing rests on typical-only views with a 10% derate, and every figure through a macro is an estimate.

Timing models
~~~~~~~~~~~~~

The models are written without a driving cell on the ports, because a model counts the clock port's driver
into every arc, and the top adds its own. Their tables are indexed by input slew and output load, the setup
and hold tables by the clock pin's slew and the data pin's slew. The functional models hold ``test_mode`` and
``scan_en`` low, so the scan inputs have no arcs there, and input bits that no logic reads have no arcs
either. The output tables include the port's own wire, so they are read at the top's load plus the model's
output-pin capacitance (up to 8.6 fF).

Each table is set against flat timing at 49 pairs of clock and data slews from 5 to 320 ps, and at the point
where a top reads it under the delivered SDC's driving cells (``BUFx4_ASAP7_75t_L`` on every input). That
point carries the part of the block's port wire that a lumped Liberty pin cannot: under that driver flat timing
needs up to 3.7 ps more hold at the ``mesh_ack`` inputs, and the 11.6 fF of wire at ``scan_clk`` brings the
shift-mode clock about 4.5 ps earlier, than the same tables read with ideal ramps give. A top that drives the
pins otherwise reads the tables at other points, where this part is not counted.

Every arc of the four models, setup, hold, clock to output and insertion delay alike, carries the block's own
derates (1.05 late and 0.95 early on cells and nets, 1.10 and 0.90 on the SRAMs). The top must set no derate
on the block's instance. Where the top sets its derates for the whole design, it must set them back to 1.0
on the block's instance, or the block's arcs are derated twice. The models carry no clock uncertainty, and
the top adds its own.

The functional models carry no arc on ``core_rst_n`` and ``cfg_rst_n``. The delivered SDC bounds each to
400 ps after the launching ``core_clk`` edge, without clock latency, with no hold check, and the top must
apply that bound itself. Seen from the top, the reset must reach the block's pin no later than 163.1 ps (SS)
and 272.5 ps (FF) after the launching ``core_clk`` edge, clock latency not counted, as ``make model_check``
gives it in the table below (row "resets"). A Liberty check arc can't hold this bound, because the top's timer would check it against the
capturing edge a period later, with its own clock latency and uncertainty. In the shift models both pins are
ordinary inputs timed against ``scan_clk``.

``make model_check`` compares every arc of both modes at both corners with flat timing of the delivered
netlist and SPEF under the same SDC, at 20 ps input slew and 5 fF load, and fails where an arc is optimistic
by more than 1 ps. The hand-off page "Timing models" gives the method, the causes that the models' writing
step corrects, and the full tables. The least pessimism of each port group follows, as ``make model_check``
wrote it.

.. include:: handoff/timing_models_table.rst

At the top
~~~~~~~~~~

The functional models relate the AXI4-Lite pins to ``core_clk``, because ``cfg_clk`` is ``core_clk`` divided
inside the block. ``cfg_clk`` rises only at the ``core_clk`` edges at which an AXI4-Lite cycle begins, as
``cfg_clk_phase`` marks them. The block therefore captures its AXI4-Lite inputs at the second ``core_clk``
edge after the top's AXI4-Lite registers launch them, and changes its AXI4-Lite outputs only after an edge
that begins an AXI4-Lite cycle. The top's timer cannot see this through the models: it pairs each launch by
a 600 MHz register with the next ``core_clk`` edge at the block's pin, and each capture by such a register
with the ``core_clk`` edge just before it, which leaves half the real time. The top gives these pins
multicycle paths, with the hold checks left at the launching edge (``u_dir`` is the block's instance):

.. code-block:: tcl

   set axi_inputs [get_pins -filter "direction == input" \
       {u_dir/cfg_aw* u_dir/cfg_w* u_dir/cfg_ar* u_dir/cfg_bready u_dir/cfg_rready}]
   set axi_outputs [get_pins -filter "direction == output" \
       {u_dir/cfg_aw* u_dir/cfg_w* u_dir/cfg_b* u_dir/cfg_ar* u_dir/cfg_r*}]
   set_multicycle_path -setup 2 -end -to $axi_inputs
   set_multicycle_path -hold 1 -end -to $axi_inputs
   set_multicycle_path -setup 2 -start -through $axi_outputs
   set_multicycle_path -hold 1 -start -through $axi_outputs

These hold only with ``cfg_clk_phase`` of the right parity (see Clocks). Without them, the top-level check
below read -414.6 ps of setup slack at the AXI4-Lite inputs and -348.0 ps at the outputs at SS on the release
1.1 views, where flat timing of the block read +492.7 and +570.0 ps. It was not run without them on the
current views, where flat timing reads +442.6 and +544.8 ps.

The port budgets count from the clock arrival at a reference register, which each delivered SDC names in its
header with its arrival at SS and FF. A top whose port registers are clocked together with that register
gets the budgets: 330 ps outside the block for ``core_clk`` ports and 830 ps for the AXI4-Lite ports.

``make top_check`` runs a top-level timing session with the delivered views, one mode and corner a session.
Its top puts every pin of the block on a top port of the same name and links the block to its abstract and
timing model alone. The top's SDC gives those ports the delivered SDC's driving cell, load, case analysis and
budgets, with each reference register replaced by a virtual clock whose source latency is that register's
clock arrival (late where an input is launched, early where it is checked for hold and at outputs, as the
block's SDC counts them), and adds the reset bound at the block's pin and the multicycle paths above. It
compares the worst setup and hold slack at every port with flat timing of the delivered netlist and SPEF
under the delivered SDC, and fails on a port that flat timing times and the top does not, on negative slack,
and on a top slack more than 1 ps above flat timing's.

On the release 1.1 views the check failed: the models were optimistic by more than 1 ps under the SDC's own
port environment, at the functional hold of 7 ``mesh_ack`` inputs by up to 3.7 ps and in shift mode at nearly
every port by 3.3 to 7.3 ps, because a lumped pin stands for the port wire under the driving cell at the data
and clock pins alike. The models are now completed at the point that a top reads under the SDC's driving
cells (see Timing models), and the check passes in both modes at both corners. No port is more than 0.01 ps
optimistic, so a top with this port environment needs no hold margin at these pins beyond its own uncertainty.

The open timer leaves the AXI4-Lite registers unclocked in shift mode, behind the clock gate whose test
enable is held at 1, so those ports have no flat figure to compare with there; sign-off times them. The table
gives each port group's slack at the top and in flat timing, at the pin with the least slack at the top, or
where the group fails, at the pin most optimistic, as ``make top_check`` wrote it.

The Pessimism column is the margin left under this port environment at the pin shown. It is at most 6.0 ps
in functional mode and 10.0 ps in shift mode, except at the outputs' setup and the AXI4-Lite inputs, where
the check's budgets give every port of the group a margin of their own. The largest margins in the table have
these causes:

- 79.6 to 100.5 ps (SS) and 42.2 to 56.8 ps (FF) at the outputs' setup, where flat timing takes the reference
  register's late clock arrival and the top's virtual clock the early one.
- 66 ps (SS) and 35 ps (FF) at the AXI4-Lite inputs, where flat timing credits the clock path that the
  reference register shares with the capturing registers.
- 6.0 ps (functional, SS) and 10.0 ps (shift, SS) of hold at the request inputs' pins shown, where the open
  timer lets the data arrive earlier than the flow's timer, and the models keep the flow's figure.
- 2.2 to 3.8 ps of hold at the other shift-mode inputs except the credit inputs (0.0 ps), where the driven
  ``scan_clk`` reaches the tree sooner than an ideal ramp of its slew, and the models keep the ideal ramp's
  figure.

.. include:: handoff/top_check_table.rst

The views are written from the final, routed database only. The views script stops on a database without
routing. It has a setting for early views from such a database (``EARLY_VIEWS=1``, no SPEF, models on
placement estimates), but no make target builds them, so early views are not delivered.
