Auklet-DIR specification
========================

Auklet-DIR is the lock directory slice of a 128-core processor. The chip has 16 slices, and each is the home
of one sixteenth of physical memory for the chip's 64 dual-core clusters. For every line it has seen, the
slice records the clusters that share it, or the cluster that owns it and the clusters that wait for it. When
an owner releases a lock line that has waiters, the slice forwards the line from the releaser straight to the
next waiter, without taking it home first.

The slice is one flat ASAP7 block at 1.2 GHz, with about 85,000 instances, 32 SRAM macros, memory BIST and 16
scan chains. Its ports, flits, registers and outcomes are given in the Auklet-DIR interface specification, and
the cycle behaviour of each unit in the Auklet-DIR microarchitecture. Both are part of this specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - count
     - function
   * - ``dir_ingress``
     - 3
     - request 0, request 1 and ack buffers of 8 flits each, credit return
   * - ``dir_tst``
     - 1
     - transient-state table of 32 entries, two address matches and two allocations a cycle, wait chains,
       ack counting and replay
   * - ``dir_bank``
     - ``NUM_BANKS``
     - bank queues, SRAM pipeline and state update, waiter queues and free bitmap, victim table,
       initialisation walk
   * - ``dir_egress``
     - 1
     - forward channel (one flit a cycle), grant channel (two slots a cycle from different banks), credit
       counters
   * - ``dir_cfg``
     - 1
     - AXI4-Lite slave and registers on ``cfg_clk``, error and retry counters on ``core_clk``
   * - ``mbist_ctrl``
     - 1
     - March C- sequencer and broadcast bus, with one repeater register in each bank
   * - ``mbist_collar``
     - 32
     - input muxes, read compare and sticky fail flag beside each macro
   * - wrappers
     -
     - ``sram_256x128`` and ``sram_256x32`` on the kit's macros, ``clock_gate`` on its ICG, ``sync_2ff``,
       ``reset_sync``, ``clock_switch``, ``clock_divider``

Each bank holds four macros, addressed by the set index of the line.

.. list-table::
   :header-rows: 1

   * - macro
     - kit cell
     - contents of one row
   * - tag
     - ``fakeram_256x128``
     - four ways of 2-bit state and 26-bit tag
   * - sharer 0, sharer 1
     - ``fakeram_256x128``
     - two ways each, a 64-bit cluster vector (S) or owner, head and tail of the waiter queue (E)
   * - waiter
     - ``fakeram7_256x32``
     - one waiter node of requester, request ID and next pointer

With 8 banks of 256 sets and four ways the directory tracks 8,192 lines, and each bank has 256 waiter nodes.
The bit layout of each row is given in the microarchitecture.

Pipeline and latency
--------------------

A request that meets no other request to its line, finds both request buffers empty, a TST entry free, its
bank idle and its output channel free takes the path below. Cycle 0 is the cycle in which the flit is valid at
its port, and the bound is 8 cycles to its first output: its grant slot, or the forward channel flit
(invalidation or forward) that it sends.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - grant
     - forward
   * - port register, TST match and allocation
     - 0 and 1
     - 2
     - 2
   * - dispatch at the bank
     - 2
     - 1
     - 1
   * - SRAM read, then compare and write-back
     - 3 and 4
     - 2
     - 2
   * - grant or forward built from the registered cycle-4 outcome, with the waiter SRAM data
     - 5
     - 1
     - 1
   * - egress output register
     - 6
     - 1
     - 1
   * - valid at the port
     -
     - cycle 7
     - cycle 7
   * - spare against the bound of 8
     -
     - 1
     - 1

The spare cycle on each path is kept for the wire from the far banks, and is all the room there is for an
added transport register.

The critical path runs from the SRAM clock, through the tag compare and the next-state select, back into the
same SRAMs' write data within cycle 4. Everything else that the read decides is registered at the end of cycle 4
and built in cycle 5.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - SRAM clock to output (218 ps typical, 10% derate on the typical-only view)
     - 240
   * - tag compare and way select
     - 150
   * - update and merge of the write data
     - 120
   * - collar mux
     - 25
   * - wire between the macro pins and the bank logic
     - 40
   * - SRAM setup (50 ps, derated)
     - 55
   * - setup uncertainty
     - 25
   * - OCV and skew
     - 50
   * - total, of 833.3
     - 705

Because the microarchitecture prepares the keep and set masks in cycle 3, the update stage in cycle 4 is a
select, and the 120 ps above are an upper figure.

The waiter address path has the same start and the same end (sharer read data, head pointer of the hit way,
collar mux, waiter SRAM) but no update and merge. It has 248 ps to spare with the same 40 ps of wire, which
pays for the longer distance between some waiter macros and their bank's sharers (see the floorplan). If a
bank misses timing on that path, its waiter read moves one cycle later and its forwards leave in cycle 8,
which is still within the bound.

Protocol models
---------------

The message protocol and the bank and TST pipeline are model-checked in Murphi before their RTL is written,
and ``make model`` runs both. The models, their sizes and their runs are described in the document "Protocol
models". The message model holds one directory set with its clusters and an unordered mesh, and the
pipeline model follows one bank and the TST cycle by cycle with every table, stall and bypass of the
microarchitecture.

Neither model finds a counterexample to the interface specification or to the microarchitecture at the
checked sizes, and every run ends within five minutes. Each check was seen to fail on a broken variant of its
model, and each of those counterexamples except that of ``pipe_fault7`` is a directed bench case (MC1 to
MC12, of which MC6 is a race the message model reached without a fault). Writing and running the
models settled the following points.

- A cluster may drop a shared copy without telling the slice, so it must ack every invalidation whether it
  still holds the line or not. Otherwise the transaction that sent the invalidation never ends.
- Requests to one line are applied by the directory in their order of acceptance. A queued acquire is answered
  by a later forward, so its line can reach the waiter after the grants of requests accepted after it.
- The releaser's next acquire and the new owner's release can both reach the slice before the handoff ack.
  Both must wait behind the releasing entry until the handoff completion has written the new owner, so the
  entry keeps matching its line until then (MC5).
- A line installed by an eviction is in S at once and can itself be evicted, so its invalidation can leave
  before its own shared grant. The cluster rule for an invalidation that meets an outstanding read covers it
  (MC6).
- A request that passes the TST while another request evicts its line is caught only by the bank's victim
  table compare, and the race needs two victim slots in use at once (MC1, MC7). The bench's victim tests keep
  a full set with two lines in S.
- A second match address for the victim in the TST is not needed for correctness, because the victim table
  compare bounces every request for a victim. The TST therefore holds none, which shortens the cycle-1 path
  and costs one bank operation for each request that arrives for a victim line, a rare case in the sustained
  workload.
- No request ever meets a way in T, so the bank's bounce for that case cannot be reached by a test. It stays
  as a safety net, and a hit should be visible (an assertion in simulation).
- The cycle timing of the microarchitecture holds, and each of these is needed: the three-stage victim release
  (MC9, and ``pipe_fault7`` of the protocol models), an entry that lives until its grant has left (MC8), the
  cycle-5 update with the head waiter's data (MC3, MC10), acks that never come before their count, and waiter
  reads and writes in different cycles.
- A fixed priority for port 0 would let a steady stream on port 0 hold port 1 for as long as it lasted, and
  it breaks the order of arrival on one line (MC11). The slice accepts the two heads in their order of
  arrival, port 0 first within a cycle.

The models leave out several banks, the ingress buffers beyond their head register, request and ack credits,
request IDs, the initialisation walk, BIST, resets, the AXI4-Lite side and bad requests and acks, which the
bench covers. The pipeline model has one bank, so it never accepts both heads in one cycle. It has no
liveness check, and it does not include the cycle-8 forward that a late waiter read would give.

Sustained workload
------------------

The throughput requirement is measured on one fixed workload. The bench's workload run generates it, and the
same run gives the switching activity for power analysis.

- Both request ports offer a request in every cycle in which they hold a credit, 2.0 requests a cycle in all.
- 64 clusters send requests.
- The footprint is 4,096 lines drawn uniformly at random, 3,584 data lines and 512 lock lines.
- The mix is 70% reads of a data line, 10% reads of a lock line, 10% acquires of a lock line and 10% releases
  by the lock's current owner.
- A release is sent for a held lock picked at random. While no lock is held, an acquire of a random lock line
  is sent in its place.
- Clusters ack invalidations and handoffs 4 to 12 cycles after they receive them.
- The mesh stop turns a request or ack credit around in 3 cycles, from the credit at the slice's port to the
  flit that uses it. It gives the slice 15 credits on each output
  channel (forward and grant) and returns each in the cycle after the flit that used it.

We derive the load at the required 1.5 requests a cycle. The mix then gives 1.05 data reads, 0.15 lock
reads, 0.15 acquires and 0.15 releases a cycle. Reads and acquires (1.35 a cycle) can miss and evict.
Releases always find their line.

Lock traffic
~~~~~~~~~~~~

Requests pick lock lines at random, so a read and an acquire find a lock line held (in E) equally often, with
some fraction h that depends on how long owners keep their locks.

- Acquires queue at 0.15h a cycle. Only a queued acquire makes a waiter and only a handoff uses one, so
  handoffs also run at 0.15h a cycle.
- Acquires that find other sharers send an invalidation. Together with the handoffs they come to at most
  0.15 a cycle, since an acquire either queues or takes the line.
- Only lock reads that find the line free add sharers, one at most each, so the acks of lock invalidations
  come to at most 0.15(1 - h). With the 0.15h handoff acks, locks bring at most 0.15 acks a cycle for any h.

Evictions
~~~~~~~~~

Lines hash uniformly over 2,048 sets of four ways (8 banks of 256 sets), so the number of footprint lines in
a set is close to Poisson with a mean of 4,096 / 2,048 = 2. A set of k lines can hold only four, and
E[max(0, k - 4)] = 0.075 lines a set, or 154 lines of the footprint, are out at any time. Under uniform
references every replacement order gives the same hit rate, so 154 / 4,096 = 3.75% of reads and acquires
evict a line, 0.0375 x 1.35 = 0.051 evictions a cycle.

The victim is the lowest way in S, which is mostly the line that the previous miss in that set installed. In
a set of k lines it has gathered 1 + 1 / (k - 4) sharers, 1.70 averaged over the evictions, so evictions
bring 0.051 x 1.70 = 0.087 acks a cycle.

Load on each resource
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - capacity a cycle
     - load a cycle
     - use
     - arithmetic
   * - bank operations
     - 4.0 (8 banks, one every two cycles each)
     - at most 1.65
     - 41%
     - 1.5 requests plus at most 0.15 completions of invalidating acquires and handoffs
   * - grant slots
     - 2.0
     - 1.2 to 1.5
     - 60 to 75%
     - one a request, less 0.15h queued acquires and 0.15h handoffs
   * - forward flits
     - 1.0
     - at most 0.20
     - 20%
     - 0.051 eviction invalidations plus at most 0.15 acquire invalidations and handoff forwards
   * - acks
     - 1.0
     - at most 0.24
     - 24%
     - 0.087 eviction acks plus at most 0.15 lock acks
   * - TST entries
     - 32
     - at most 15
     - 47%
     - Little's law, below
   * - victim slots
     - 4 a bank
     - 0.11 a bank
     - 3%
     - 0.051 / 8 evictions a cycle a bank, each holding its slot for up to 17 cycles
   * - request ports
     - 1.0 each
     - 0.75 each
     - 75%
     - 8 credits over a loop of 2 + 3 = 5 cycles, and up to 2 + 6 = 8, allow one flit a cycle

For the TST we take each entry's life from its allocation at the end of cycle 1 to its retirement, with the
cycles of the microarchitecture and the slowest ack (12 cycles after the flit at the port). We add one cycle
of bank queueing, the mean wait of a bank busy 41% of the time with a service time of two cycles. The rates
are those of the longest mix, in which every acquire either invalidates or queues and every queued acquire
is later handed the line.

.. list-table::
   :header-rows: 1

   * - transaction
     - rate a cycle
     - cycles held
     - entries
   * - request with a grant and no acks, or a queued acquire
     - 1.30
     - 7
     - 9.1
   * - read or acquire that evicts (last ack taken in cycle 20, retirement three cycles later)
     - 0.051
     - 23
     - 1.2
   * - acquire with invalidation, or release with a handoff (last ack, completion operation, grant)
     - 0.15
     - 27
     - 4.1
   * - total
     - 1.5
     -
     - 14.4

With the mean ack delay of 8 cycles the long transactions are four cycles shorter and the total is about 13.
Requests that wait behind a lock line in transition add about 0.1 entries, because fewer than 1% of the
lock lines are in transition at a time.

At the offered 2.0 the limit is set at allocation. When both buffer heads hash to one bank, which happens in
one cycle of eight, only the older is accepted, so the TST takes at most 1.875 requests a cycle. The grant
slots are the first resource to fill as the rate rises. We therefore expect the workload run to measure
between 1.5 and 1.875 requests a cycle.

Footprint beyond the directory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A footprint far beyond the 8,192 ways turns nearly every read into an eviction, and the forward channel and
ack port then cap the slice at 1.0 request a cycle. The bench's capacity run uses 16,384 lines with the same
mix, which shows the eviction machinery under load.

.. list-table::
   :header-rows: 1

   * - footprint
     - lines a set
     - lines out a set
     - reads and acquires that evict
     - evictions a cycle at 1.5
     - sharers a victim
     - forward flits a cycle
     - acks a cycle
   * - 4,096
     - 2
     - 0.075
     - 3.75%
     - 0.051
     - 1.70
     - at most 0.20
     - at most 0.24
   * - 16,384
     - 8
     - 4.06
     - 50.7%
     - 0.685
     - 1.22
     - at most 0.84
     - at most 0.99

At 16,384 lines and 1.5 requests a cycle the TST would hold about 0.685 x 23 + 0.665 x 7 + 4.1 = 25 entries,
and each bank would keep 1.5 of its 4 victim slots busy on average, so retry grants appear. The slice is at
its limit there, and the capacity run checks evictions, retries and acks rather than the 1.5 figure.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - waveform
     - clocks
   * - ``core_clk``
     - port, north edge centre
     - 833.3 ps
     - 50% duty
     - every core register and the 32 SRAMs
   * - ``cfg_clk``
     - ICG on the root clock, enabled by the divider flop
     - 1,666.7 ps
     - high for the first half of every second core cycle (25% duty)
     - the AXI4-Lite slave and its registers
   * - ``scan_clk``
     - port, west edge
     - 10 ns
     - 50% duty
     - every register in shift mode, and the switch's scan-side stages

``core_clk`` and ``scan_clk`` meet in a glitch-free switch of level L1 in "A Glitch-Free Clock Mux", section
"Three acceptance levels". It has two synchronizer stages on each side, clocked on the falling edge of that
side's clock, and it changes an enable only while that enable's clock is low. ``test_mode`` selects
``scan_clk``. A side opens only when both stages and the enable of the other side read closed. The core side
has no reset. ``core_rst_n`` clears the scan-side stages at once, so that ``core_clk`` can take the root back
with ``scan_clk`` stopped, and the scan-side gate takes its enable through a latch that is open only while
``scan_clk`` is low, so that a scan pulse under way ends whole. No order of ``core_rst_n``, ``test_mode``,
``scan_clk`` and ``core_clk`` then puts a pulse shorter than a source's phase on the root. The switch output is the root of one clock tree with three branches:

- the core registers
- the SRAM clock pins, which lead their bank's registers by at least 60 ps at FF (about 105 ps at SS)
- the ICG that makes ``cfg_clk``, placed at the root so that ``cfg_clk`` has the core tree's latency.

The SRAM clock pins are left out while the tree is built. Each bank's pins then get a chain of BUFx12
buffers, one every 70 um from the tap to the pins, hung on the deepest net of the bank's register tree that
still gives them 75 ps of lead at FF (the 60 ps above and 15 ps for routing). Only banks 1 and 2, nearest
the root, get that lead from within the tree. For the others a chain from the root itself is nearly as slow
as the register tree, and leads by 30 to 75 ps. Four BUFx2 cells are therefore placed at the root, ahead of
the register tree and the ICG, and the chains of those banks start above them. They add about 220 ps to
every register's latency at SS, where the latest register's reaches 670.9 ps in the delivered timing models
(derates included), and the port budgets follow it. Delaying
only the register branches of the far banks would spare banks 1 and 2, but it needs a tree built bank by
bank, so we keep the single root delay.

The switch's core-side stages are clocked from the first buffer after the ``core_clk`` port. The tree
builder would otherwise balance them against the registers behind the switch, which delays their enables
by about 400 ps and breaks the clock gating check at the switch.

The divider is one flop without reset that registers ``cfg_clk_phase`` on every core edge. Its output
enables the ICG, so ``cfg_clk`` rises on the core edge that follows the edge capturing ``cfg_clk_phase``
high. Every ``cfg_clk`` edge is thus a core edge, and paths between the two domains are ordinary
single-cycle paths of 833.3 ps. A pulse from ``cfg_clk`` lasts two core cycles and is taken by its rising
edge on the core side. ``test_mode`` holds the ICG open, so in shift mode the AXI4-Lite registers shift on
``scan_clk`` too.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 25 ps and hold uncertainty 8 ps on every clock. OCV is 5%, early and late, on cells
and nets, and the SRAMs, whose views are typical only, carry a 10% derate. SRAM figures are therefore
estimates.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside
   * - ``mesh_`` inputs and outputs, ``cfg_clk_phase`` (``core_clk``)
     - 330 ps
     - 478 ps from the mean clock arrival at the port registers
   * - other ``cfg_`` ports (``cfg_clk``)
     - 830 ps
     - 811.7 ps
   * - ``scan_`` ports and ``test_mode`` (``scan_clk``), and every port in shift mode
     - 5 ns
     - 4,975 ps
   * - register to register, and between ``core_clk`` and ``cfg_clk``
     -
     - 808.3 ps
   * - register to SRAM input, with the SRAM clock 105 ps early at SS
     -
     - 648 ps (833.3 less 25 of uncertainty, the 105 ps lead and 55 ps of SRAM setup)
   * - SRAM output to register
     -
     - 673 ps (808.3 plus the 105 ps lead, less 240 ps of SRAM clock to output)

Hold into the SRAMs needs 50 ps plus 8 ps of uncertainty. A flop and the collar mux give about 40 ps at FF,
and the clock lead of at least 60 ps at FF makes up the rest, so no hold buffers are needed on those inputs.
The lead is set at FF because a lead set at SS shrinks to about 29 ps at FF after OCV.

The reset pins and the crossing between the switch's two sides are asynchronous. Each is bounded by a
maximum delay and has no hold check. The release of ``core_rst_n`` needs no recovery margin at the switch,
because in functional mode every stage's input equals the value that the reset forces.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``core_clk``, ``cfg_clk``, ``scan_clk`` (switch stages and latch only)
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``bist``
     - as ``func``
     - as ``func``, and every collar's BIST select = 1, so the March paths are timed alone. ``func`` times
       the select itself
   * - ``shift``
     - ``scan_clk``, and ``core_clk`` on the switch's core-side stages only
     - ``test_mode`` = 1, ``scan_en`` free, so both shift and capture are timed

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - synchronizer
     - minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - ``reset_sync`` on the root clock, and the switch's stages directly
     - 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - ``reset_sync`` on ``cfg_clk``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)

Both pins are asynchronous and active low. Each goes through a synchronizer of two stages in its own domain
and gives a synchronous, active-high reset, because no ASAP7 scan flop has an asynchronous reset. The reset
rises with the second edge that samples the pin low and falls with the second edge after the pin rises. In
test mode both synchronizer outputs are held low and the switch's reset is held off.

Minimum length
~~~~~~~~~~~~~~

A reset must last long enough that its clock runs, its synchronizer asserts, and every register reaches its
reset value. We count in cycles of the reset's own clock.

.. list-table::
   :header-rows: 1

   * - step
     - ``core_rst_n``
     - ``cfg_rst_n``
   * - clock. With the switch on ``core_clk`` the pin leaves the root alone. Otherwise it clears the scan-side
       stages at once, the scan-side latch closes while ``scan_clk`` is low, and the core side opens on the
       second ``core_clk`` fall after that. The count starts once ``scan_clk`` is low, which after test mode
       can be up to half a ``scan_clk`` period after the fall of ``test_mode``. ``cfg_clk`` needs the root and
       ``cfg_clk_phase``, and after power-up the divider flop may give one pulse of the wrong parity.
       ``cfg_rst_n`` does not act on the switch
     - 3
     - 1
   * - the edge that meets the pin's fall can sample it either way
     - 1
     - 1
   * - two synchronizer stages
     - 2
     - 2
   * - two delay flops that hold the core logic's reset behind its synchronizer, so the AXI4-Lite readies
       fall first
     - 2
     - 0
   * - deepest synchronous clear. Every control register, the BIST bus repeaters included, has a reset and
       clears on the first edge of the reset. Data registers without one are qualified by a cleared valid bit
     - 1
     - 1
   * - assertion, from the pin's fall to every register cleared
     - 9
     - 5

The pin must stay low until the clear has finished, which is the count above. The synchronizer's delay at
the release adds nothing, because the reset stays asserted for two edges after the pin rises (four for the
core logic). The specified minimums of 16 core cycles and 8 ``cfg_clk`` cycles leave 7 core cycles and 3
``cfg_clk`` cycles of margin. After test mode the core count starts once ``core_rst_n``, ``test_mode`` and
``scan_clk`` are all low.
The core margin also covers a reset net that has to be registered once in each bank to close timing across
the block, which would add one edge.

A cross-domain pulse never needs a longer reset. The ``CONTROL`` pulses from ``cfg_clk`` last two core cycles
and are edge-detected by a register that the core reset clears, so a pulse that is cut by a core reset acts
once or not at all. The core's busy flag stays set through the initialisation walk, so the AXI4-Lite slave
always sees a core reset.

After ``core_rst_n`` rises, the banks walk their 256 sets, which takes 256 cycles, and the first request
credit leaves about 260 core cycles after the pin rises.

One domain alone
~~~~~~~~~~~~~~~~

A core reset alone clears the ingress buffers, the TST, the banks' queues, victim slots and free bitmaps, the
egress, the BIST controller and collar flags, and the error counters. It loses every request in flight, and
the mesh stop clears its end of the five channels with it. The SRAMs keep their contents until the walk
rewrites every tag row. The AXI4-Lite slave keeps running on ``cfg_clk`` and holds its readies low from the
time it sees the core busy flag, at most three ``cfg_clk`` cycles after the pin falls, until the walk has
ended. A register access it had already accepted completes. A ``CONTROL`` write accepted before the reset may
act once or be lost, and a counter read may return the value before or after the clear.

A ``cfg_rst_n`` alone clears the AXI4-Lite slave, which drops its outstanding responses and holds its valids
and readies low while in reset. Traffic, the counters and the BIST state are untouched. A ``CONTROL`` write
in flight acts once or not at all. The tile's AXI4-Lite master is reset with the same pin.

At power-up both pins are asserted together. The switch's state is undefined before the first core reset, so
a ``cfg_rst_n`` alone is meaningful only after one.

Memory BIST
-----------

BIST is started by a write of ``CONTROL[0]``. The controller stops TST allocation from the request buffers
and withholds request credits, while acks and everything already in the TST complete. When the TST has been
empty for 8 consecutive cycles, the collars take the macros and March C- runs on all 32 macros at once. The
request ports then stay closed until the next core reset, because BIST overwrites the directory. BIST is a
bring-up operation.

.. list-table::
   :header-rows: 1

   * - phase
     - core cycles
   * - start pulse from ``cfg_clk`` and its edge detection
     - 2 to 3
   * - drain of the TST, until the last open transaction has ended
     - set by the clusters' acks
   * - idle check
     - 8
   * - collars register their select
     - 1
   * - March C-, 10 operations on each of 256 rows (write 0, then read 0 and write 1 upwards, read 1 and
       write 0 upwards, read 0 and write 1 downwards, read 1 and write 0 downwards, and read 0)
     - 2,560
   * - flush of the bus stages, the read, the registered compare and the fail flag
     - 6
   * - total from the end of the drain, against 40,000
     - about 2,575

The controller's bus is registered once in the controller and once in each bank, and the collars' muxes feed
the macro pins from the bank's repeater. The longest BIST path is therefore from the controller at the west
end of the north band to the repeater of the farthest bank, about 460 um in one core cycle. If it misses, a
second repeater stage is added in each macro row and the flush grows by one cycle. Each collar registers its
read compare before its sticky fail flag, so the compare tree is off the macro's output timing. The fail
flags are mapped to ``BIST_FAIL`` as the interface specification gives, and they stay readable until the
next core reset. Each collar lies within 15 um of its macro's pins.

Scan
----

Every flop is on a scan chain except the four stages of the clock switch and the divider flop. The 16 chains
start at ``scan_in`` and end at ``scan_out`` on the west edge, and are stitched by location after the first
global placement and balanced to within one flop. With about 16,000 flops a chain holds about 1,000, and the
longest is within 0.1% of the mean against the limit of 110%. A load takes about 1,000 ``scan_clk`` cycles,
10 us.

- A chain keeps the stages of a synchronizer next to each other and never ends on a first stage.
- A lockup latch is placed where a chain passes between the core branch and the ``cfg_clk`` branch, whose
  clock comes through the ICG.
- The synchronizer outputs are held low in test mode, so shifted data never reaches the reset nets.
- ``scan_en`` is distributed by its own buffer tree.

The scan chain definition (chain, order, length, pins) and the BIST map are hand-off items. Both are
generated by the layout scripts from the stitched design.

Floorplan
---------

The outline is a 5:4 rectangle at 62% utilization, counted as standard cells with taps plus macros over the
core less the keep-out. The macros take 36,516 um2 (24 of 16.72 x 84 um and 8 of 8.36 x 42 um). The cell
area below is the estimate of 13,000 um2, and the first synthesis replaces it.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - core area
     - (13,000 + 36,516) / 0.62 + 30 x 30
     - 80,765 um2
   * - width
     - square root of 1.25 x 80,765, on the site grid
     - 317.8 um
   * - height
     - width / 1.25, on the row grid
     - 254.3 um
   * - macro row pitch
     - 84 um, rounded up to a common multiple of the row height and the M4 pitch (2.16 um) with room
       for two stacked waiter macros
     - 86.4 um
   * - macro array
     - two rows, from the south edge
     - 0 to 172.8 um
   * - north band
     - height less the array
     - 81.5 um
   * - keep-out
     - 30 x 30 um centred at 40% of the width and 55% of the height
     - x 112.1 to 142.1, y 124.9 to 154.9 um
   * - utilization over the whole core
     - 49,516 / 80,765
     - 61.3%

The keep-out has a hard placement blockage and routing blockages on M1 to M4. It lies inside the upper macro
row, 17.9 um below the north band.

North band
~~~~~~~~~~

The north band holds the ingress buffers, the TST in its centre, and the egress arbiters and output
registers along the north pins. The AXI4-Lite slave, the BIST controller, the clock switch, the divider and
the reset synchronizers sit at its west end. ``core_clk`` and ``core_rst_n`` enter at the centre of the north
edge. Request 0 and the forward channel take the north edge west of them, and request 1, the acks and the
grant channel the edge east of them, 588 pins on 318 um. The 143 west pins (AXI4-Lite, then the test pins)
lie beside the north band, above the macro array.

Macro rows
~~~~~~~~~~

Banks 0 to 3 are in the upper row and 4 to 7 in the lower row. SRAM pins are on one side edge (M4), so each
row is 14 columns in facing pairs, the west column mirrored (MY, pins east) and the east column not (R0), with
a logic channel between them. Neighbouring pairs stand back to back. A bank's tag and first sharer face one
channel, and its second sharer backs onto one of them and faces the next. Each waiter column holds two
stacked waiter macros. The lower row uses the same columns as the upper row.

The keep-out channel splits the row in two groups. The west group is packed from the west edge of the core and
the east group from its east edge, each with even channels, and we take the split with the widest narrow
channel. The keep-out channel must leave at least 4.5 um between the keep-out and the macros on either side,
for pin access and for the collars of those macros. For the estimated outline this gives the columns below.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - orientation
     - upper row
     - lower row
   * - 1
     - 0.0 to 16.7
     - MY
     - bank 0 tag
     - bank 4 tag
   * - 2
     - 32.8 to 49.6
     - R0
     - bank 0 sharer 0
     - bank 4 sharer 0
   * - 3
     - 49.6 to 66.3
     - MY
     - bank 0 sharer 1
     - bank 4 sharer 1
   * - 4
     - 82.4 to 90.8
     - R0
     - waiters of banks 0 (upper) and 1
     - waiters of banks 4 (upper) and 5
   * - 5
     - 90.8 to 107.5
     - MY
     - bank 1 tag
     - bank 5 tag
   * - 6
     - 146.8 to 163.5
     - R0
     - bank 1 sharer 0
     - bank 5 sharer 0
   * - 7
     - 163.5 to 180.3
     - MY
     - bank 1 sharer 1
     - bank 5 sharer 1
   * - 8
     - 187.4 to 204.2
     - R0
     - bank 2 sharer 1
     - bank 6 sharer 1
   * - 9
     - 204.2 to 220.9
     - MY
     - bank 2 tag
     - bank 6 tag
   * - 10
     - 228.1 to 244.8
     - R0
     - bank 2 sharer 0
     - bank 6 sharer 0
   * - 11
     - 244.8 to 253.2
     - MY
     - waiters of banks 2 (upper) and 3
     - waiters of banks 6 (upper) and 7
   * - 12
     - 260.4 to 277.1
     - R0
     - bank 3 sharer 1
     - bank 7 sharer 1
   * - 13
     - 277.1 to 293.9
     - MY
     - bank 3 tag
     - bank 7 tag
   * - 14
     - 301.1 to 317.8
     - R0
     - bank 3 sharer 0
     - bank 7 sharer 0

The two west channels are 16.1 um wide and the four east channels 7.2 um. The keep-out channel runs from
107.5 to 146.8 um, so it leaves 4.6 and 4.7 um beside the keep-out. Each macro has a halo of 1 um, so an east
channel has 5.2 um of rows for its collars, bank logic and repeaters. These figures move with the synthesized
cell area, and the floorplan script prints them with the waiter distances below.

.. list-table::
   :header-rows: 1

   * - bank
     - waiter pins to the farther sharer's pins, in x
   * - 0 and 4
     - 49.6 um
   * - 1 and 5
     - 97.9 um
   * - 2 and 6
     - 65.8 um
   * - 3 and 7
     - 47.8 um

Banks 1, 2, 5 and 6 exceed the 50 um that the cycle-4 waiter read was first planned for. They use the spare
time of the waiter address path (see the pipeline), and the timing after placement decides whether any of
them needs the later waiter read.

The logic channels hold the collars, within 15 um of their macro's pins, the bank logic and the repeaters.
Vertical transport between the banks and the north band runs over the macros on M5 and M7, since the macros
block only M1 to M4. A request travels from the TST at the centre of the north band to a lower-row end
channel, about 310 um, in cycle 2. A response travels from a bank at one end of the lower row to an output
channel whose pins lie at the other end of the north edge, about 470 um, in its transport cycle and the
478 ps from the output register to the pin.

The layout is built with 8 banks. A 4-bank setting is an RTL and testbench configuration unless the first
synthesis selects it, and then the floorplan is redrawn.

Power grid and IR drop
----------------------

Signals route on M1 to M7, and the power grid is mainly on M8 and M9. The grid has the platform's rails on M1
and M2, narrow vertical M7 straps (0.16 um every 5 um for each supply), horizontal M8 straps (0.48 um, 0.06 um
apart, so that M8 is 89% covered) and vertical M9 straps (1.8 um every 5.6 um for each supply). The rails and
the macros' M4 supply stripes reach the M7 straps through stacked vias, and each strap layer meets the next at
every crossing of its own supply. The M7 straps lie on the columns that the rails' via stacks block in any
case, so they take no signal tracks beyond those. The rails are cut around the keep-out, and the straps pass
over it.

We model the feed as the package's bumps over the block, a VDD and a VSS bump every 50 um in x and y with
the two supplies offset by 25 um, the first VDD bump 25 um from the southwest corner in x and y. Each bump
is a feed point on the nearest M9 strap of its supply, which runs under the bump. On the final outline that
gives 35 VDD points (the easternmost column 0.13 um inside the east edge) and 30 VSS points.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macros (24 x 4 mW and 8 x 1.5 mW, estimates)
     - 108 mW
   * - logic at 1.2 GHz (estimate)
     - 30 mW
   * - power density
     - 138 mW over 0.081 mm2, about 1.7 W/mm2
   * - current at the typical corner (0.7 V)
     - 197 mA a supply, 6.6 mA a feed point
   * - static drop limit, each supply
     - 3% of 0.7 V, 21 mV

The block is one level of the chip, and its 3% is measured from the bump feed points to the cell and macro
pins. The drop of the package and of the chip's bumps lies above those points and belongs to the chip's
budget, because drops of the two levels add. The sign-off analysis runs at the typical corner with the
sustained workload's activity and the macro figures above.

Vt mix and budgets
------------------

Cells are LVT, and SLVT is used only where a path needs it, up to 28% of the standard-cell instances. We
expect it on the bank's read-modify-write and waiter address paths, the TST match and allocation in cycle 1,
and the transport and packing of grants in cycle 5. We plan the flops, clock buffers and clock gates in LVT,
so that hold and the clock tree don't depend on the SLVT share. The share is counted after synthesis and
again on the routed netlist.

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - instances
     - about 85,000 (estimate), counted at the first synthesis, where ``NUM_BANKS`` is fixed
   * - cell area
     - about 13,000 um2 (estimate), replaced by the first synthesis
   * - utilization
     - 62% of the core less the keep-out
   * - SLVT
     - at most 28% of instances, LVT otherwise
   * - port delays
     - 330 ps (``mesh_``, ``cfg_clk_phase``), 830 ps (other ``cfg_``), 5 ns (scan and ``test_mode``)
   * - uncertainty and derates
     - 25 ps setup, 8 ps hold, 5% OCV, 10% on the typical-only SRAM views
   * - latency
     - grant and forward in 7 cycles, against 8
   * - throughput
     - 2.0 requests a cycle offered, at least 1.5 sustained with 8 banks and 1.2 with 4
   * - BIST
     - about 2,575 cycles after the TST drain against 40,000, BIST logic within 15 um of its macro's pins
   * - scan
     - 16 chains, the longest within 110% of the mean
   * - static IR drop
     - 3% on each supply
