Auklet-DIR microarchitecture
============================

The slice is a pipeline of five kinds of unit. Three ingress buffers (``dir_ingress``) hold request and ack
flits. The transient-state table (``dir_tst``) matches every request against the lines in transition,
orders racing requests, counts acks and replays waiting requests. ``NUM_BANKS`` banks (``dir_bank``) each own
four SRAMs and do one read-modify-write every two cycles. The egress (``dir_egress``) packs grants and
forwards onto the two output channels. The top (``auklet_dir``) adds the clock switch, the divider, the
reset synchronizers, the AXI4-Lite registers and the BIST controller.

What is visible at the ports is given in the Auklet-DIR interface specification. This note gives the cycle
behaviour behind it, with every stall and bypass, so that the pipeline can be modelled from it.

Pipeline
--------

Cycle 0 is the cycle in which a request flit is valid at its port. A request that meets no other request to
its line and finds its bank idle runs as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - ingress
     - flit written into the 8-entry buffer at the end of the cycle, its line compared with every TST entry
       and its bank hash computed, both registered with the head
   * - 1
     - TST
     - acceptance from the registered compares and bank, two allocations, request sent to its bank's new queue
       (written at the end of the cycle)
   * - 2
     - bank
     - dispatch: internal queue head, else new queue head, into the address stage register
   * - 3
     - bank
     - tag and sharer SRAM read (address through the collars), victim table compare, free node and
       request masks precomputed
   * - 4
     - bank
     - tag compare, case select, write-back of tag and sharers, waiter SRAM read for a release, outcome and
       selected way registered
   * - 5
     - bank
     - grant and forward queue entries written from the registered outcome (a handoff forward with the
       waiter read data), first update (U4) registered, victim slot and free bitmap written, waiter SRAM
       write for an enqueue
   * - 6
     - egress
     - grant and forward taken into their output registers. U4 is applied in the TST
   * - 7
     - egress
     - grant valid at the grant port, forward or invalidation valid at the forward port

A grant and a forward thus both reach their port in cycle 7, against the bound of 8. Each of the following
adds cycles and is the only way a request is delayed: a credit or TST stall at cycle 1 (its own, or that of
an older head on the other port, which is accepted first), a wait behind another entry, a busy bank or a full
response queue at cycle 2, and a full output channel or a flit of another bank ahead on it at cycle 6.

Cycle 4 starts from the SRAM read data, about 240 ps after the clock at the slow corner, and the tag compare
and case select take most of what is left. So cycle 4 only writes the SRAMs back and registers the outcome,
and everything that fans out to the queues, the TST and the 256-bit free bitmap is built in cycle 5 from
flops.

Ingress
-------

Each ingress unit holds 8 flits: a head register and 7 slots behind it. A flit that arrives at an empty unit
is written straight into the head register at the end of cycle 0. The unit also gives the TST the flit that it
loads into the head register in the current cycle (from a slot, or the arriving flit), so the TST can compare it
a cycle ahead. Only the fields that the slice uses are stored (54 bits of a request, 7 bits of an ack).

A credit counter (``owed``) starts at 8 on a core reset. It counts up for every flit taken out of the buffer
and down for every credit pulse sent. A pulse is sent in every cycle in which ``owed`` is not zero, the
initialisation walk has finished and, on a request channel, BIST does not hold the ports. So after a reset
8 credits leave, one a cycle, unless a BIST start stops a request channel's first, and afterwards a credit
follows each taken flit by at least one cycle.

Transient-state table
---------------------

The TST has 32 entries. Every accepted request takes one entry in cycle 1 and keeps it until its whole
transaction is over. Acks need no entry. The entry index is the transaction ID carried in invalidations,
forwards and acks.

Entry fields
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - entry in use (the only reset field)
   * - ``line``
     - 38
     - line address ``L``, matched on ``L[37:4]``
   * - ``type``, ``requester``, ``request_id``
     - 2, 6, 8
     - from the request flit
   * - ``bank``
     - 3
     - bank hash of ``L``
   * - ``state``
     - 2
     - WAIT, READY, BANK or HOLD (below)
   * - ``op``
     - 2
     - operation sent when READY: REQUEST, ACQUIRE_DONE or HANDOFF_DONE
   * - ``wait_on``
     - 5
     - the entry that this one waits for in WAIT
   * - ``has_next``
     - 1
     - another entry waits for this one on its own line (the entry is not the tail of its chain)
   * - ``grant_due``, ``grant_gone``
     - 1, 1
     - a grant was queued for this entry, and that grant has left the grant output register
   * - ``inv_wait``
     - 1
     - an acquire waits for the acks of its invalidation
   * - ``victim``
     - 1
     - the entry evicted a line whose invalidation acks are still expected
   * - ``handoff_wait``
     - 1
     - a forward was sent to the releasing owner, waiting for the handoff ack
   * - ``ack_count``
     - 7
     - invalidation acks still expected (0 to 64)
   * - ``aux``
     - 14
     - the head waiter's requester and next pointer, from U5 (``handoff_wait``)

Entry states
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - leaves when
   * - WAIT
     - waits for entry ``wait_on``
     - ``valid[wait_on]`` is low; then READY with ``op`` = REQUEST
   * - READY
     - wants the internal channel to its bank
     - picked by the internal picker; then BANK
   * - BANK
     - an operation is in the bank's queues or pipeline
     - its U4 arrives; then HOLD, or WAIT or READY for a bounce
   * - HOLD
     - the bank operation is done
     - retires, or READY for a completion operation

An entry in HOLD retires (``valid`` cleared at the end of the cycle) when ``grant_due`` is low or
``grant_gone`` is high, and ``inv_wait``, ``victim`` and ``handoff_wait`` are all low. Retirement is computed
from registered fields only.

Match and allocation (cycle 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both buffer heads are matched against all 32 entries in the same cycle. For port p, entry e matches when it
is valid, has no ``has_next`` and its ``line[37:4]`` equals the request's ``L[37:4]``. This finds the tail of
the line's chain, and there is at most one.

The 34-bit line compare is not made in cycle 1. Each port keeps a 32-bit register of line equalities between
its head and every entry. It is written in the cycle in which the head register is loaded, from the flit that
the ingress unit loads, and is kept current while the head waits. For an entry allocated at the end of a
cycle, the bit is taken from a compare between the allocating head and the head of the next cycle. The head's
bank hash is registered at the same time. In cycle 1 only ``valid`` and ``has_next``, which are current, are
applied to the equalities, so the match is the same as a full compare in cycle 1 would give.

The new entry takes the lowest free index for port 0 and the highest free index for port 1. Both are found as
one-hot vectors, which drive the entry write enables without a decoder. A request that matches is written in
WAIT with ``wait_on`` = the matched entry, which gets ``has_next``. A request with no match is written in BANK
and sent to its bank's new queue in the same cycle.

The TST holds no second match address for a victim line. Every bank operation is compared with the bank's
victim table (below), and a request for a victim is bounced to wait behind the evicting entry. A request that
arrives at the TST for a victim line therefore costs one bank operation more than it would with a second
match, and evictions are rare in the sustained workload. Dropping the second address removes 32 26-bit
registers, 64 comparators and the widest field of the update buses, and it shortens the cycle-1 path. The
pipeline model checks the design without the second match, as it is built.

A head is ready when it is valid, the core is initialised, BIST does not hold the ports, a TST entry is free
and its bank has a new-queue credit. The slice takes requests in their order of arrival over both ports, port 0
first for two that arrive in the same cycle. The older head is accepted when it is ready, and the younger head
only together with it, when both are ready, two entries are free, the banks differ and no other flit of the
older head's port lies between the two in arrival order. A younger head is never accepted alone. So at most one
new request goes to a bank in a cycle, two requests to one line are never accepted in the same cycle, and
neither port needs to match against the other's new entry. A request that matches still needs its bank's
credit to be accepted, but uses none.

The order is kept by the port 1 ingress unit. Each flit that it holds carries the number of port 0 flits held
at its arrival, counting one that arrives in the same cycle, and every flit taken from port 0 decrements all
these counts. A head count of zero means that port 1's head is the older, one means that it follows port 0's
head directly, and a non-zero count of port 1's second flit means that port 0's head comes before that flit.

An entry that retires at the end of cycle t can still be matched in cycle t. The new waiter then sees
``valid[wait_on]`` low in cycle t+1 and becomes READY. An index freed at the end of cycle t is allocated at the
end of cycle t+1 at the earliest, so a waiter never sees its predecessor's index reused before it wakes.

Wait chains and replay
~~~~~~~~~~~~~~~~~~~~~~

Requests to one line form a chain in arrival order: the head is in BANK or HOLD and each waiter waits for
the one before it. When the head retires, the next entry becomes READY and is replayed. An entry in WAIT may
also wait on an entry of another line: the entry that evicted its line (after a bounce at the bank). That
entry is in HOLD and waits only for acks and grant credits, so no cycle of waits can form.

The TST has one internal channel to the banks. Each cycle it picks one READY entry whose bank has an
internal-queue credit: the lowest index with ``op`` ACQUIRE_DONE or HANDOFF_DONE, else the lowest with
REQUEST. The entry's fields are selected with the one-hot pick into the internal output register, and reach
the bank's internal queue at the end of the next cycle. For HANDOFF_DONE, the register carries the head waiter's
requester and next pointer from ``aux``. The entry is in BANK from the cycle after the pick.

Bank updates
~~~~~~~~~~~~

Every bank operation sends one update (U4), registered at the end of its cycle 5 and applied in the TST at
the end of cycle 6. A release that hands off sends a second update (U5) one cycle later, from the waiter
data held for it at the end of cycle 5. Each bank has its
own update bus of 22 bits (entry index, a 3-bit kind, 14 data bits), so the TST takes up to ``NUM_BANKS``
updates a cycle. Only an entry's own bank ever updates it, so each entry selects the bus of its bank.

.. list-table::
   :header-rows: 1

   * - kind
     - sent for
     - effect on the entry
   * - 0 done
     - queued acquire, HANDOFF_DONE
     - HOLD
   * - 1 grant
     - every operation that queued a grant without an eviction
     - HOLD, ``grant_due``
   * - 2 grant and victim
     - read or acquire that evicted a line
     - HOLD, ``grant_due``, ``victim``
   * - 3 invalidate
     - acquire that found other sharers
     - HOLD, ``inv_wait``
   * - 4 handoff
     - release with waiters
     - HOLD, ``handoff_wait``
   * - 5 blocked
     - request that met the victim table (data = evicting entry)
     - WAIT with ``wait_on`` = evicting entry
   * - 6 bounce
     - request that met a way in T
     - READY, ``op`` = REQUEST
   * - 7 waiter (U5)
     - the cycle after kind 4
     - ``aux`` = head waiter's requester and next pointer

The cycle-5 update exists because the sharer write-back of a release happens in cycle 4, before the waiter
node's data is read. The handoff completion later writes owner and head from ``aux`` and needs no waiter
read. The waiter's request ID travels in the forward flit itself, so the update carries only requester and
next pointer.

Egress events and acks
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - source, cycle
     - effect
   * - grant left
     - egress, each valid slot in the grant output register (up to two a cycle)
     - ``grant_gone`` set
   * - invalidation left
     - egress, the invalidation in the forward output register, with the population count of its vector
     - ``ack_count`` = count
   * - invalidation ack
     - ack buffer head, one a cycle
     - if ``valid`` and ``ack_count`` not zero: ``ack_count`` decremented. Else dropped and counted in
       ``ERR_ACK``
   * - handoff ack
     - ack buffer head
     - if ``valid`` and ``handoff_wait``: ``handoff_wait`` cleared, READY with ``op`` = HANDOFF_DONE. Else
       dropped and counted
   * - unknown ack type
     -
     - dropped and counted

When the last invalidation ack arrives (``ack_count`` goes from 1 to 0): with ``inv_wait``, ``inv_wait`` is
cleared and the entry goes READY with ``op`` = ACQUIRE_DONE. With ``victim``, the victim release starts
(below). The ack count arrives with the flit leaving the output register, so an ack can never come before it.
U4 sets ``grant_due`` at the end of cycle 6, and the grant reaches its port in cycle 7 at the earliest, so
``grant_gone`` is always set after it.
Ack buffers are never stalled.

Victim release
~~~~~~~~~~~~~~

The last victim ack for entry k, taken in cycle n, starts a three-stage pipe. Stage 1 (cycle n+1) is
broadcast to every bank, and the bank that holds k's victim frees the slot at the end of n+1. Stage 3 (cycle
n+3) clears ``victim`` in entry k, which can then retire at the end of n+4 at the earliest. A bank operation
that saw the slot compared it in cycle n+1 at the latest, so its bounce naming k is applied by the end of
n+4, while k is still valid. The waiter wakes when k retires. With a stage fewer, k could retire and its
index be allocated again before the bounce is applied, and the bounced request would wait on an unrelated
entry, possibly one that waits on it.

Banks
-----

SRAM contents
~~~~~~~~~~~~~

The set index ``L[11:4]`` addresses all four SRAMs of the line's bank.

.. list-table::
   :header-rows: 1

   * - SRAM
     - layout of one row
   * - tag (256x128)
     - way w in bits 32w+31 to 32w: state in 1:0, tag ``L[37:12]`` in 27:2, bits 31:28 zero
   * - sharer 0, sharer 1 (256x128)
     - ways 0 and 1 in sharer 0, ways 2 and 3 in sharer 1, 64 bits each. In S: the cluster vector. In E or T:
       owner in 5:0, head node in 13:6, tail node in 21:14
   * - waiter (256x32)
     - node n: requester in 5:0, request ID in 13:6, next node in 21:14

Way states are I (0), S (1), E (2) and T (3). T is a line in E whose transition is open: invalidations of an
acquire, or a handoff. The line's TST entry is the one in HOLD for it, so no request can normally meet a way
in T. If one does, it is bounced back to the TST and replayed. The pipeline model found this case
unreachable, so the bounce is a safety net that no test reaches.

Queues and dispatch
~~~~~~~~~~~~~~~~~~~

Each bank has a 4-entry new queue, written by the TST at the end of cycle 1, and a 2-entry internal queue,
written at the end of the cycle after the TST's pick. The
TST keeps one credit counter for each queue of each bank, and the bank returns a credit pulse, registered,
when it dispatches from that queue.

A bank dispatches in cycle 2 when all of these hold: the initialisation walk is over, it did not dispatch in
the previous cycle, the grant counter is below 3 and the forward counter is below 2. It takes the internal
queue head if there is one, else the new queue head. The TST picks ack completions ahead of replays, so the
order at a bank is ack completions, then replays, then new requests, except that a replay already queued goes
ahead of a completion that arrives after it. Order among a bank's queued operations does not affect correctness, because each line
has at most one operation in the bank queues at a time.

Operations (cycle 4)
~~~~~~~~~~~~~~~~~~~~

In cycle 3 the bank computes what depends only on the request: the one-hot requester vector, the E-state
contents {owner = requester, head = tail = free node}, the victim table compare and the free node. In
cycle 4 it compares the four tags, selects one way (hit, else the lowest I way, else the lowest S way as
victim) and applies one row of the table below. A request that matches the victim table is bounced, naming
the evicting entry, before any other case. A request that finds its way in T is bounced with no blocker.
"Node" below means a free waiter node is available.

.. list-table::
   :header-rows: 1

   * - operation
     - way found
     - directory change
     - output
   * - read
     - S
     - requester added to the vector
     - grant shared
   * - read
     - E
     - none
     - grant busy, owner named
   * - read
     - miss, I way
     - install S, vector = requester
     - grant shared
   * - read
     - miss, S way, victim slot free
     - evict, install S
     - grant shared, invalidation of the victim's vector
   * - acquire
     - miss or S without other sharers, node, way found as for a read
     - E, owner = requester, head = tail = node (evicting as for a read)
     - grant exclusive (and the victim's invalidation)
   * - acquire
     - S with other sharers, node
     - T, owner = requester, head = tail = node
     - invalidation of the vector less the requester
   * - acquire
     - E, other owner, node
     - waiter node[tail] = {requester, request ID, node}, tail = node
     - none (the acquire is answered by a later forward)
   * - acquire
     - E, owner is the requester
     - none
     - grant error
   * - release
     - E, owner is the requester, head = tail
     - I, node head freed
     - grant released
   * - release
     - E, owner is the requester, head differs from tail
     - T, node head read and freed
     - forward to the requester naming the head waiter
   * - release
     - anything else
     - none
     - grant error
   * - unknown type
     - any
     - none
     - grant error
   * - ACQUIRE_DONE
     - T
     - E
     - grant exclusive
   * - HANDOFF_DONE
     - T
     - E, owner = head waiter, head = next, tail kept
     - none

An acquire that needs a node and finds none, and a request that needs a victim when no way is in S or all
four victim slots are in use, get a retry grant and change nothing. The invalidation of an acquire that
finds S goes to the vector less the requester. With no other sharer, the acquire takes E at once.

The tag write data is the read row with the selected way replaced, and the sharer write data is
``(read & keep) | set`` in the selected way's half, where ``keep`` and ``set`` are prepared in cycle 3 for the
hit case and the miss case. Cycle 4 then only selects between them with the one-hot way and the case bits,
ahead of the collar mux. The write enables are formed for each way from its own tag compare, state and owner
field, so that neither the hit select nor the sharer population count lies on them. This is the critical
path from the SRAM clock back to the same SRAMs.

Waiter queue and free bitmap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line in E owns k+1 waiter nodes for k waiters. The tail node is an empty sentinel, so an enqueue writes
the waiter into the old tail node, links it to a fresh node and moves the tail, with one waiter write and no
read. The head node is the first waiter, and ``head = tail`` means no waiters.

A 256-bit free bitmap per bank (1 = free) is reset to all free. In cycle 3 a priority encoder gives the lowest
free node, in groups of 16 so that it stays shallow. In cycle 4 an acquire that takes E or queues allocates
it, and a release frees its head node. Both are registered and written to the bitmap at the end of cycle 5,
which is the next operation's cycle 3. That operation therefore searches the bitmap with the pending take
and free applied (bypass), so it never gets a node that is taken and always sees one that was freed.

The waiter SRAM is read at the end of cycle 4 with the head pointer taken from the sharer read data, and is
written at the end of cycle 5 from the registered outcome. With one operation every two cycles, the read of operation n+1
(end of its cycle 4) follows the write of operation n (end of its cycle 5) by one cycle, so the two never
collide.

Victim table
~~~~~~~~~~~~

Each bank keeps 4 slots of {valid, tag, set, evicting entry}. A slot is written at the end of cycle 5 by an
eviction and freed by the victim release broadcast. Every request operation compares its line with the valid
slots in cycle 3. The next operation's cycle 3 is the evicting operation's cycle 5, so it also compares its
line with the registered victim of that eviction and counts its slot as taken (bypass). A slot written by one
operation is thus seen by the next one. The slots cover requests that passed the TST before the entry's ``victim`` bit was set, and are the
reason why a line under eviction is never granted.

Response queues
~~~~~~~~~~~~~~~

Each bank has a 3-entry grant queue (one grant slot and the entry index) and a 2-entry forward queue (one
forward channel flit). A counter for each queue counts entries plus reservations. Every dispatch reserves one
place in each queue. An operation that produces no grant returns its grant reservation at the end of cycle 5,
and one that produces no forward returns its forward reservation at the same time. A bank dispatches only when
each counter is below its queue's depth, so a response never waits for queue space inside the pipeline.

The grant queue depth follows from the dispatch rate. A grant reservation is held from the end of cycle 2
until the grant leaves the queue in cycle 6 at the earliest, and is counted down at the end of that cycle. A
bank that dispatches every other cycle (cycles 2, 4 and 6) therefore still holds the first operation's
reservation when it dispatches the third, so it needs 3 places. With 2, every third dispatch waits a cycle,
which cost the 4-bank slice about 12% of its sustained rate. Most operations produce no forward and return
that reservation at the end of cycle 5, in time for the dispatch two cycles later, so 2 forward places suffice.

Grants and forwards enter their queues at the end of cycle 5. A handoff forward takes the waiter and its
request ID straight from the waiter SRAM's read data in that cycle. The forward queue's valid output is a
register of its own, because it starts the egress arbitration.

Egress
------

The grant channel takes up to two grant queue heads a cycle from different banks, in round-robin order, into
slots 0 and 1 of its output register. The search starts at the bank after the one in the last filled slot of
the previous flit. The forward channel takes one forward queue head a cycle in round-robin order, searching
from the bank after the one of the previous flit. Both searches start at bank 0 after a core reset. A flit
is loaded only when the channel's credit counter is not zero, and the output register is valid for exactly
one cycle per flit. Each counter starts at zero on a core reset, counts mesh credits up and sent flits down,
and holds at most 15.

The egress reports to the TST each grant slot in its output register (entry index), and each invalidation in
its output register with the population count of its vector. It also gives the AXI4-Lite block the number of
error and retry grant slots in the output register (0 to 2 a cycle).

Retirement after the grant (R7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry with ``grant_due`` retires only once ``grant_gone`` is set, so a later request to the line is matched
and waits until the earlier grant is at the port. Its invalidations therefore always leave after that grant.
The channels are still unordered in the mesh, and the cluster rule in the interface specification covers the
rest.

Clock gating
------------

Every clock below the root passes a gate when its registers or its SRAM have nothing to load. Each gate is the
kit's integrated clock gate (``clock_gate``): a latch that is open while the clock is low holds the enable,
and the gated clock is the clock ANDed with the latch output. An enable may therefore settle any time before
the rising edge and may glitch while the clock is high. Every gate's test enable is ``scan_en``, so shift
clocks every register and SRAM, and capture uses the functional enables. The ``cfg_clk`` gate of the
divider keeps ``test_mode`` as its test enable. The function is unchanged cycle for cycle at every port.

SRAM clocks
~~~~~~~~~~~

Each SRAM wrapper puts a gate at its macro's clock pin, enabled by the chip enable that drives ``ce_in``,
after the BIST mux. In functional mode this is:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clocked in
   * - tag
     - cycle 3 of every operation (read), cycle 4 when a tag, state or transient code changes (write-back),
       and every cycle of the initialisation walk
   * - sharer 0, sharer 1
     - cycle 3 of every operation, and cycle 4 when one of its two ways is written (a read hit in S rewrites
       the vector even when the requester is already in it)
   * - waiter
     - cycle 4 of a release (head read), cycle 5 of a queued acquire (tail write)

In BIST the collar's bus enable drives the gate, so March C- sees every edge that it saw without gating. The
read enable of the tag and sharer SRAMs is the register ``a_valid``, high in cycle 3. The waiter's read
enable is ``d_valid`` with the operation type of ``a_op``, so it is high in cycle 4 only, and its write enable
is the register ``e_queue``, high in cycle 5.

The write-back enables are decoded way by way from the tag compare, the way state and the operation, in
parallel with the merge of the new row, and never by comparing old and new words. A read that adds a sharer
to a line in S rewrites only the sharer macro that holds its way, and the tag macro is written only for an
install, an acquire of an S line, a release by the owner, an acquire completion or a handoff completion.
These enables are known only about 390 ps after the SRAM's clock edge at SS, after the tag compare. The
one-cycle SRAM path (macro clock to read data, compare, write enable) therefore ends at the gate's enable
input, whose clock leads the macro's clock pin by the gate's own delay, and the gate's setup (53 ps at SS)
comes off it as well. The SRAM gates' enables are timed at SS in ``func`` and ``bist`` like every other path.
On the routed layout of the development runs the worst had 45 ps of setup slack in ``func``, on a path from
``a_op`` through the write-back decode, and 174 ps in ``bist``. Were they not to close, the fallback is to
clock all three 128-bit macros in every write-back cycle (``a_valid | d_valid``), which keeps most of the
saving.

Register groups
~~~~~~~~~~~~~~~

A group is 8 or more registers with one load condition. Its gate's enable is that condition, ORed with the
group's synchronous reset where it has one, so a reset of the minimum length still clears every gated
register. The registers keep their reset and drop their load multiplexer, except in the TST, where the gate
opens for the two entries that an allocation can take and the allocation still selects. The groups hold data
fields only. Every valid bit, case flag and pointer of a stage (``e_valid``, ``e_grant``, ``e_forward``,
``e_evict``, ``e_queue``, ``e_handoff``, the node take and give flags, ``f_handoff``) stays free-running and
is loaded in every cycle, so no flag outlives its operation. Of the groups below, the free bitmap, the BIST
repeater, the collars, the read data, the counters and the BIST controller have a reset. The queue slots, the
victim entries and the stage fields have none, as before, because their valid bits and pointers are reset.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - registers
     - gate enable
   * - bank
     - address stage ``a_op``
     - 69
     - ``dispatch``
   * - bank
     - data stage (victim compare, free node)
     - 20
     - ``a_valid``
   * - bank
     - cycle-5 stage (outcome, selected half, line, IDs)
     - 196
     - ``d_valid``
   * - bank
     - internal queue slot, each of 2
     - 69
     - ``int_valid`` and the write pointer
   * - bank
     - grant queue slot, each of 3
     - 66
     - ``e_grant`` and the write pointer
   * - bank
     - forward queue slot, each of 2
     - 120
     - ``e_forward`` and the write pointer
   * - bank
     - victim table entry, each of 4
     - 39
     - ``e_evict`` and the entry's slot bit
   * - bank
     - handoff waiter (``f_id``, ``f_waiter``)
     - 19
     - ``e_handoff``
   * - bank
     - TST update data
     - 22
     - ``f_handoff | e_valid``
   * - bank
     - free node bitmap
     - 256
     - reset, or a node taken or given in cycle 5
   * - bank
     - BIST bus repeater
     - 14
     - reset, or the bus differs from the repeater
   * - bank
     - the four collars' select, mismatch and fail flags
     - 12
     - reset, the bus select or compare enable, or a collar's select or mismatch still set
   * - TST
     - request fields of an entry (line, type, requester, request ID, bank), each of 32
     - 57
     - the entry is the lowest or the highest free entry
   * - egress
     - grant output register
     - 138
     - a grant flit is sent
   * - egress
     - forward output register
     - 128
     - a forward flit is sent
   * - AXI4-Lite slave
     - read data and response (``cfg_clk``)
     - 34
     - reset, or a read address held
   * - AXI4-Lite slave
     - error and retry counters (core clock)
     - 48
     - core reset, a counter clear, or an increment
   * - BIST controller
     - sequencer and bus register
     - 33
     - reset, a start, a run under way, or a bus not yet cleared

Each bank has 23 gates with its SRAMs', and the slice about 220 with about 12,900 of its 17,700 registers
behind them. A gate's enable must settle earlier than a register's data by the gate's delay, its setup and
the insertion delay of the tree below it, about 100 ps at SS for a group of a few hundred registers. Every
enable above comes from registers through a few gates. Left free-running are the registers whose load
condition arrives too late for that: the new queue slots, loaded by the TST's cycle-1 accept, and the ingress
buffers, loaded from the valid inputs within the port budget. So are the TST's state
and flag bits, each with several load conditions, the AXI4-Lite address and write channels, and every valid
bit, pointer and counter that changes in most cycles.

The sustained workload dispatches 0.225 operations a bank a cycle, so a bank's tag and sharer SRAMs are
clocked in at most 45% of cycles and its waiter SRAM in far fewer, while the BIST run still clocks all 32 in
every cycle.

Clock tree
~~~~~~~~~~

The tree is built through the gates. Each register group's gate is placed by the placer at its group, and the
tree builder balances the gated branches against the free ones. The placer spreads some groups over a bank or
more, so ahead of the tree a group spread wider than 80 um gets a copy of its gate, with the same clock, enable
and test enable, for each part of the group within 80 um. Each SRAM's gate stands beside its macro's
clock pin and drives only that pin, in the place of the buffer that stood there. The SRAM gates come off the
tree while it is built and are joined again, bank by bank, from the level that gives the macros their lead
over the bank's registers (design review R10), measured at the macro pins, so the gate's delay is inside the
lead.

Initialisation
--------------

A core reset clears the ingress buffers, every TST ``valid``, the bank queues, response counters, victim slots
and free bitmaps, the egress credit counters, and the BIST controller. Each bank then writes zero to every
row of its tag SRAM, one a cycle for 256 cycles, and all banks finish together. The end of the walk raises
``init_done``, which opens the TST's request ports and starts the ingress credits. The sharer and waiter
SRAMs are not cleared, because no result depends on a sharer half of a way in I or on a waiter node before it
is written. Such reads occur (every operation reads the whole sharer row, and every release reads the waiter
SRAM), and their data is discarded.

The AXI4-Lite slave must not take an access while the core domain is in reset. Its readies are driven from
``cfg_clk`` registers only, because a core-clock signal may change in the middle of a ``cfg_clk`` cycle and
would leave 3 ps of the 830 ps port budget. So the core logic's reset is held two core cycles behind the
reset synchronizer's output, and the slave's busy flag samples that output directly:

.. list-table::
   :header-rows: 1

   * - core edge after ``core_rst_n`` falls
     - event
   * - 1, 2
     - reset synchronizer stages set
   * - 3 or 4
     - first ``cfg_clk`` edge that samples the synchronizer output, readies low after it
   * - 3, 4
     - two delay flops set, the core logic's reset high after edge 4
   * - 5
     - first core register cleared

The readies therefore fall at least one core edge before any core register is cleared, for either phase of
``cfg_clk``. An access taken before that completes in the slave, and its effect on the core (a BIST start or a
counter clear) is lost in the reset. The busy flag stays set through the walk, until ``init_done`` rises. The
delay shifts both edges of the core reset by two cycles and leaves its length unchanged. The delay flops are
on scan chains, so their output is gated with ``test_mode`` as the synchronizer's is.

Memory BIST hold
----------------

From a BIST start until the next core reset the TST accepts no request and the request ingress units return no
credits. Requests already in the TST complete, including waiters and their replays, and acks are still taken.
The controller sees ``core_idle`` (no TST entry valid) and only then gives the macros to the collars. A
valid entry covers everything in flight: its bank operation, its grant until it leaves, its invalidation
acks and its handoff, so an empty TST means idle banks and empty response queues.

Model findings taken up
-----------------------

The message model and the pipeline model (see the protocol model notes) found no counterexample in this
design. Their decisions are built in as follows.

- A cluster acks every invalidation, also for a line that it dropped silently. The TST counts acks by number
  and ignores the cluster field, so it needs nothing more.
- Order means the order in which the directory applies requests to a line. A queued acquire is answered by the
  later forward, so the grants of younger requests can leave before it.
- Requests that overtake a handoff ack (the releaser's next acquire, the new owner's release) wait in the TST,
  because the releasing entry stays valid through HANDOFF_DONE.
- The second match address was found redundant with the victim table and is not built.
- A same-bank conflict no longer favours port 0 over a longer-waiting port 1 head, so port 1 cannot starve:
  requests are taken in arrival order over both ports.
- The T bounce is unreachable and stays only as a safety net.

Hazards and their cover
-----------------------

- Two requests to one line in one cycle: never accepted together (same bank).
- A request past the TST whose line is then evicted: victim table compare, bounce, wait on the evicting entry.
- A request for a victim line that reaches the TST after the eviction: no match in the TST, bounced at the
  bank by the victim table.
- Bounce racing the evicting entry's retirement: the three-stage victim release pipe.
- Grant leaving before U4 is applied: impossible, because U4 is applied at the end of cycle 6 and the grant
  reaches its port in cycle 7 at the earliest.
- Ack before the ack count: impossible, because the count is written when the invalidation is at the port.
- Handoff ack before U5: impossible, because U5 is applied at the end of cycle 7 and the forward reaches its
  port in cycle 7 at the earliest, so its ack is taken in cycle 9 at the earliest.
- Waiter read and write of consecutive operations: one cycle apart by the two-cycle cadence.
- Victim slot and free bitmap updates: written at the end of cycle 5, during the next operation's cycle 3,
  which sees them through the bypasses above.
- Tag and sharer write-back: stays in cycle 4, so the next operation's SRAM read at the end of its cycle 3
  always follows it and needs no bypass.
