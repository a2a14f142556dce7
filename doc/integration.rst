Auklet-DIR integration notes
============================

Auklet-DIR is placed once in every tile, with the tile's mesh stop against its north edge. It talks to the
mesh stop over two request channels, an ack channel and two output channels, takes its configuration over
AXI4-Lite from the tile, and is tested through a scan port and memory BIST. The ports, flits and registers
are given in the Auklet-DIR interface specification, and the slice's clocks, resets and floorplan in the
Auklet-DIR specification.

Placement
---------

- The mesh and clock ports (``mesh_``, ``core_clk``, ``core_rst_n``) are on the north edge, 588 pins on M5.
  ``core_clk`` and ``core_rst_n`` are at its centre, request 0 and the forward channel to the west, and
  request 1, the acks and the grant channel to the east.
- The AXI4-Lite, reset, test and scan ports are on the west edge, 143 pins on M4, in the northern 80 um of the
  edge.
- The keep-out for the tile's process and thermal monitor is 30 x 30 um, centred at 40% of the block's width
  and 55% of its height from its southwest corner. The block has no cells and no M1 to M4 wires there. Its
  signal wires and power straps on M5 to M9 do cross it, and the monitor must allow for them.
- Signals use M1 to M7. Power uses the rails on M1 and M2, narrow straps on M7 and the grid on M8 and M9.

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
     - the slice returns exactly 8 on each after a core reset, one a cycle, once its initialisation walk has
       ended, and then one for each flit that leaves its buffer
     - start each count at zero on a core reset, and send a flit only with a credit in hand
   * - forward, grant
     - the slice's counters start at zero on a core reset and hold up to 15
     - send its first credits only after it has seen the slice's first request credit, never give the slice
       more than 15 at a time, and return credits without waiting on the slice's request or ack channels

The output channels must always drain. A mesh stop that waits for the slice to take a request before it
frees a forward or grant buffer can deadlock the slice.

The rule on the first forward and grant credits exists because the slice's egress counters are held in
reset until its synchronizer releases them, two edges after ``core_rst_n`` rises, and the mesh stop can't
see when that is. A credit sent earlier is lost, and the output channel would then run short of credits for
good.

Credit turnaround
~~~~~~~~~~~~~~~~~

8 credits cover a loop of 8 cycles at one flit a cycle. The flit is at the slice's port in cycle 0, its credit
is at the port in cycle 2 at the earliest, and the mesh stop's next flit on that credit must reach the port at
most 6 cycles later. The longest mesh-stop turnaround that 8 credits cover is therefore 6 cycles, from the
credit at the slice's port to the flit that uses it. The sustained workload assumes 4. A mesh stop with a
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
puts a pulse shorter than a source's phase on the root.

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

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - item
     - contents
   * - GDS
     - the routed block
   * - LEF
     - the abstract, with pins, obstructions and the keep-out
   * - Liberty
     - timing models at SS and FF. SRAM figures rest on typical-only views with a 10% derate and are estimates
   * - netlist
     - the final netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics
   * - SDC
     - constraints for ``func``, ``bist`` and ``shift``
   * - BIST map
     - for each macro its instance, bank, collar and ``BIST_FAIL`` bit, generated by a script from the final
       design
   * - scan chain definition
     - for each of the 16 chains its ``scan_in`` and ``scan_out`` pins, length and flop order, generated by a
       script from the stitched design

The BIST map and the scan chain definition are written when the design is final and are delivered with the
views. The bit order of ``BIST_FAIL`` is fixed by the interface specification and does not depend on the
layout.

The block's static IR drop is within 3% on each supply, measured from a VDD and a VSS bump every 50 um in x
and y, offset by 25 um, each a feed point on the M9 strap under it. The drop above those points belongs to the
chip. If the chip's bumps lie differently, the block's figure does not hold.

Views
~~~~~

The views are written from the routed database by ``make views``, into ``build/flow/views``. Each corner comes
from a layout session of its own that loads only that corner's libraries, because with both corners loaded the
FF model takes the SS clock-to-output and would hide hold misses at the top. The SS session also writes the
abstract and the netlist, which do not depend on the corner.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - contents
   * - ``auklet_dir.lef``
     - any
     - the abstract, with the signal pins as placed, ``VDD`` and ``VSS`` pins on the M9 straps, and
       obstructions on M1 to M7
   * - ``auklet_dir_ss.lib``, ``auklet_dir_ff.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - the block as one cell in functional mode, with the setup and hold of each input, the clock-to-output of
       each output and the insertion delay of ``core_clk``
   * - ``auklet_dir.v``
     - any
     - the final netlist with the scan chains stitched, without fillers and taps
   * - ``auklet_dir_ss.spef``, ``auklet_dir_ff.spef``
     - SS, FF
     - the parasitics extracted from the routed block
   * - ``func.sdc``, ``bist.sdc``, ``shift.sdc`` and ``common.sdc``
     - any
     - the block's own constraints for each mode, which its sign-off reads

- The abstract obstructs M1 to M7 over the whole block, except M1 to M4 and the implant layers over the
  keep-out, which stay open for the monitor. M8 and M9 are obstructed only where the block draws its straps.
- The top's supply connects to the M9 straps, which are the abstract's ``VDD`` and ``VSS`` pins.
- The models are written without a driving cell on the ports, because a model counts the clock port's driver
  into every arc, and the top adds its own. Their tables are indexed by input slew and output load.
- The models hold functional mode, with ``test_mode`` and ``scan_en`` low, so the scan inputs have no arcs.
  Input bits that no logic reads have no arcs either, and the netlist leaves them unconnected.
- The PDK's extraction rules hold one process corner, so the two SPEF files contain the same resistance and
  capacitance. Each is named for the model it goes with.
- The mode constraints source the sign-off command's ``sdc.tcl``, which times each port budget from the
  register nearest the mean clock arrival. A top that reads them needs that file too.

``make views EARLY_VIEWS=1`` writes the views from a database that is not yet routed, so that the top can
start early. No SPEF is written then, and the models rest on placement estimates. Their clock latency differs
from the routed block's, so hold at the top must be judged on the final views. Without the setting, a database
without routing stops the step.
