Auklet-DIR interface
====================

Auklet-DIR is the lock directory slice of a 128-core processor. It is the home of one sixteenth of physical
memory for 64 dual-core clusters. It keeps permissions, not data: for each line it tracks the clusters that
share it, or the cluster that owns it and the clusters that wait for it. This document gives what is seen at
the ports and registers, and is the reference for the testbench and the reference model.

All ports are synchronous to ``core_clk`` except the AXI4-Lite ports (``cfg_clk``) and the test ports
(``scan_clk``). ``NUM_BANKS`` is 8 in the delivered layout, and 4 is accepted as an RTL configuration.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``mesh_req0_valid``, ``mesh_req1_valid``
     - in
     - 1
     - core
     - request flit valid, one flit a cycle, only with a credit in hand
   * - ``mesh_req0_flit``, ``mesh_req1_flit``
     - in
     - 128
     - core
     - request flit
   * - ``mesh_req0_credit``, ``mesh_req1_credit``
     - out
     - 1
     - core
     - one request buffer slot freed, a pulse of one cycle
   * - ``mesh_ack_valid``
     - in
     - 1
     - core
     - ack flit valid
   * - ``mesh_ack_flit``
     - in
     - 64
     - core
     - ack flit
   * - ``mesh_ack_credit``
     - out
     - 1
     - core
     - one ack buffer slot freed
   * - ``mesh_fwd_valid``
     - out
     - 1
     - core
     - forward or invalidation flit valid
   * - ``mesh_fwd_flit``
     - out
     - 128
     - core
     - forward or invalidation flit
   * - ``mesh_fwd_credit``
     - in
     - 1
     - core
     - one forward channel credit from the mesh stop
   * - ``mesh_gnt_valid``
     - out
     - 1
     - core
     - grant flit valid
   * - ``mesh_gnt_flit``
     - out
     - 128
     - core
     - grant flit, two slots
   * - ``mesh_gnt_credit``
     - in
     - 1
     - core
     - one grant channel credit from the mesh stop
   * - ``cfg_clk_phase``
     - in
     - 1
     - core
     - high in every second core cycle, in phase with the tile's 600 MHz AXI4-Lite clock
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready``
     - in, in, out
     - 12, 1, 1
     - cfg
     - write address channel
   * - ``cfg_wdata``, ``cfg_wstrb``, ``cfg_wvalid``, ``cfg_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - cfg
     - write data channel
   * - ``cfg_bresp``, ``cfg_bvalid``, ``cfg_bready``
     - out, out, in
     - 2, 1, 1
     - cfg
     - write response channel
   * - ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready``
     - in, in, out
     - 12, 1, 1
     - cfg
     - read address channel
   * - ``cfg_rdata``, ``cfg_rresp``, ``cfg_rvalid``, ``cfg_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - cfg
     - read data channel
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, asynchronous to ``core_clk``
   * - ``test_mode``
     - in
     - 1
     - scan
     - selects ``scan_clk`` as the root clock and holds the resets off
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan
     - chain inputs and outputs

``mesh_`` ports are on the north edge. ``cfg_``, ``scan_`` and ``test_mode`` ports are on the west edge.
``cfg_clk_phase`` is the one ``cfg_`` port timed on ``core_clk``. In RTL the scan outputs are driven low and
the scan inputs are unread, because the chains are stitched in the layout.

Addresses
---------

Requests carry a 44-bit physical address. The line address ``L`` is ``addr[43:6]``. The chip interleaves lines
over its 16 slices by ``L[3:0]``, so every line that reaches this slice has the same ``L[3:0]``, and the slice
ignores these bits. The set index is ``L[11:4]``, and the tag is ``L[37:12]`` (26 bits). The bank index is an
XOR fold of ``L[21:4]`` (8 banks) or ``L[15:4]`` (4 banks):

.. code-block:: text

   bank(L) = L[6:4] ^ L[9:7] ^ L[12:10] ^ L[15:13] ^ L[18:16] ^ L[21:19]     (8 banks)
   bank(L) = L[5:4] ^ L[7:6] ^ L[9:8]  ^ L[11:10] ^ L[13:12] ^ L[15:14]     (4 banks)

Two requests are to the same line when ``L[37:4]`` is equal. Grants and forwards return ``L`` with the
``L[3:0]`` bits of the request that caused them.

Flits
-----

Every reserved field is written as zero and ignored on input.

Request flit (``mesh_req0_flit``, ``mesh_req1_flit``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - type
     - 0 read, 1 acquire, 2 release, 3 unknown (answered by an error grant)
   * - 7:2
     - requester
     - cluster 0 to 63
   * - 15:8
     - request ID
     - chosen by the requester, returned in its grant
   * - 59:16
     - address
     - physical address, bits 5:0 ignored
   * - 127:60
     - reserved
     -

Ack flit (``mesh_ack_flit``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - type
     - 0 invalidation ack, 1 handoff ack, 2 and 3 unknown
   * - 6:2
     - transaction ID
     - the TST entry named in the invalidation or forward
   * - 12:7
     - cluster
     - the cluster that acks
   * - 63:13
     - reserved
     -

Forward channel flit (``mesh_fwd_flit``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - 1:0
     - type
     - 0 invalidation, 1 forward
   * - 6:2
     - transaction ID
     - to be returned in the ack
   * - 44:7
     - line address
     - ``L``
   * - 50:45
     - destination
     - forward: the releasing owner. Invalidation: zero
   * - 56:51
     - waiter
     - forward: the cluster that receives the line. Invalidation: zero
   * - 63:57
     - reserved
     -
   * - 127:64
     - vector
     - invalidation: one bit for each cluster to invalidate (a multicast). Forward: bits 71:64 hold the
       waiter's request ID, and bits 127:72 are zero

Grant flit (``mesh_gnt_flit``) holds two 64-bit slots, slot 0 in bits 63:0 and slot 1 in bits 127:64. The
mesh stop delivers each valid slot to its destination on its own. Slot 1 is valid only when slot 0 is.

.. list-table::
   :header-rows: 1

   * - bits of a slot
     - field
     - values
   * - 0
     - valid
     -
   * - 6:1
     - destination
     - the requester
   * - 14:7
     - request ID
     - from the request
   * - 17:15
     - grant type
     - 0 shared, 1 exclusive, 2 busy, 3 released, 4 retry, 5 error
   * - 23:18
     - owner
     - busy: the current owner. Otherwise zero
   * - 61:24
     - line address
     - ``L``
   * - 63:62
     - reserved
     -

Credits
-------

Every channel carries one flit for one credit. A credit is a pulse of one cycle on the credit wire.

- The request channels each have an 8-flit buffer in the slice, and the ack channel an 8-flit buffer.
- After a core reset the slice clears its directory (a walk of 256 cycles), and then returns 8 credits on
  each of the three ingress channels, one a cycle. From then on it returns a credit for each flit that leaves
  a buffer. A BIST start stops the request credits (see "Memory BIST"), so a start in the first cycles after
  the walk leaves fewer than 8 on the request channels.
- The slice's forward and grant credit counters start at zero after a core reset. The mesh stop sends its
  initial forward and grant credits only after it has seen the slice's first request credit, so that no
  credit arrives while the counters are held in reset. The counters hold up to 15 credits.
- A credit is at the port in the cycle after its flit leaves the buffer. A request flit at the port in cycle 0
  that finds both request buffers empty, a TST entry free and room in its bank's queue leaves in cycle 1, so
  its credit is at the port in cycle 2, and so is the credit of an ack flit that finds the ack buffer empty.
  At one flit a cycle on a request port, 8 credits therefore cover a loop of 8 cycles, with the mesh stop's
  next flit on the credit at most 6 cycles after it. A mesh stop with a longer turnaround sends less than one
  flit a cycle.

Directory states and outcomes
-----------------------------

A line is I (not tracked), S (shared, with a 64-bit cluster vector) or E (owned, with an owner and a waiter
queue). Each request is answered by exactly one grant slot, except an acquire that is queued (answered by the
forward that the releasing owner turns into the line) and a release that hands the line to a waiter
(answered by a forward to the releaser).

.. list-table::
   :header-rows: 1

   * - request
     - line in I
     - line in S
     - line in E
   * - read
     - line to S with the requester, grant shared
     - requester added to the vector, grant shared
     - grant busy, naming the owner; nothing changes
   * - acquire
     - line to E, grant exclusive
     - one invalidation to the vector less the requester; after all acks, line to E, grant exclusive. With
       no other sharer, grant exclusive at once
     - requester queued as a waiter, no grant. An acquire by the owner itself gets an error grant
   * - release by the owner
     - error grant
     - error grant
     - no waiters: line to I, grant released. Waiters: forward to the releaser naming the head waiter; on
       its handoff ack the head waiter becomes the owner
   * - release by another cluster
     - error grant
     - error grant
     - error grant
   * - unknown type
     - error grant
     - error grant
     - error grant

Retries and capacity:

- A set holds four lines. A read or acquire of a line not in its set takes a way in I. With none, it evicts a
  line in S (the lowest way in S). The new line is installed at once and granted as if the set had a free way,
  and the victim's sharers get one invalidation, whose acks the request's transaction counts.
- A read or acquire of a line not in its set that finds every way in E or in transition gets a retry grant,
  and the directory does not change.
- Every line in E holds one waiter node more than it has waiters, from a pool of 256 in its bank. An acquire
  that would take a line to E, or queue a waiter, and finds no free node gets a retry grant.
- Each bank keeps up to 4 evicted lines whose acks are outstanding. A read or acquire that needs a victim
  while all 4 are in use gets a retry grant. A release or an unknown request never takes a way or a victim.

Ordering and races
------------------

- The directory applies requests to one line in the order in which their flits arrived at the ports. Two
  requests to one line that arrive in the same cycle are ordered port 0 first. A queued acquire is answered by a
  later forward, so its line can reach the waiter after the grants of requests that arrived after it. Waiters receive the line in
  queue order.
- Requests to different lines may complete in any order, so the order of their grants need not follow the
  order of their requests. What is free is only the cycle in which each grant becomes ready. Once ready, a
  grant waits in its bank's grant queue, and it leaves by the two rules that follow.
- A bank's grants leave in the order in which they became ready, and so do its forward channel flits.
- Grants that wait in different banks at the same time share the grant channel in round-robin order of bank.
  Each grant flit takes the first bank with a grant waiting into slot 0 and the next such bank into slot 1,
  searching upward from the bank after the one in the last filled slot of the previous flit (from bank 0 after
  a core reset). Forward channel flits (invalidations and forwards) that wait in different banks at the same
  time share the forward channel in the same way, one flit a cycle: each takes the first bank with a flit
  waiting, searching upward from the bank after the one of the previous forward channel flit (from bank 0
  after a core reset).
- A request to a line in transition (invalidations or a handoff outstanding, or an eviction of it
  outstanding) waits in the slice and is completed after the transition ends.
- The grant and forward channels are not ordered against each other. A cluster that receives an invalidation
  for a line whose read it has outstanding acks the invalidation, uses the grant that arrives once, and does
  not cache the line.
- A cluster may drop a shared copy without telling the slice. It must therefore ack every invalidation,
  whether it holds the line or not, or the transaction that sent it never ends. An invalidation never reaches
  the owner of a line in E.
- An ack that names a transaction ID that is free, or that is not waiting for that kind of ack, is dropped
  and counted in ``ERR_ACK``. A request that gets an error grant is counted in ``ERR_REQ``.
- A request's first output is valid at most 8 cycles after the cycle in which its flit is valid at the port,
  when the request meets no other request to its line, finds both request buffers empty and a TST entry free,
  its bank is idle, and its output channel has a credit and no flit of another bank ahead of it. The first
  output is its grant slot, or the forward channel flit (invalidation or forward) that it sends. A queued
  acquire has no output of its own, and the grant of an acquire that sends invalidations follows its last ack.

Registers
---------

The AXI4-Lite slave decodes ``cfg_awaddr[11:2]`` and ``cfg_araddr[11:2]``. Accesses are 32 bits wide, and
``cfg_wstrb`` is ignored except that a write with a zero strobe changes nothing. An unmapped address answers
SLVERR (2), and every other access OKAY (0). Writes to read-only registers change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xA71D, [15:8] TST entries (32), [7:0] ``NUM_BANKS``
   * - 0x004
     - ``STATUS``
     - RO
     - [0] initialisation walk ended since the last core reset (stays set through BIST), [1] BIST running,
       [2] BIST done, [3] any BIST fail, [4] request ports closed
   * - 0x008
     - ``CONTROL``
     - WO, reads 0
     - [0] write 1 to start BIST, [1] write 1 to clear the three counters
   * - 0x010
     - ``ERR_REQ``
     - RO
     - requests answered by an error grant, 16 bits, saturating
   * - 0x014
     - ``ERR_ACK``
     - RO
     - acks dropped, 16 bits, saturating
   * - 0x018
     - ``RETRY_COUNT``
     - RO
     - retry grants, 16 bits, saturating
   * - 0x020
     - ``BIST_FAIL``
     - RO
     - one bit for each macro, 1 for a failure, in the order of the BIST map

The counters and BIST state live in the core domain. They are cleared by a core reset, and not by
``cfg_rst_n``. Counting from the edge that raises the write's ``cfg_bvalid``, a ``CONTROL[1]`` clear acts on the
second core edge. Error and retry grants valid at the port before that edge, and dropped acks valid at their
port before the edge ahead of it, are cleared with the rest, and later ones are counted.

BIST map
--------

.. list-table::
   :header-rows: 1

   * - status bit
     - macro
   * - 4b
     - bank b tag SRAM (256x128)
   * - 4b + 1
     - bank b sharer SRAM 0 (256x128)
   * - 4b + 2
     - bank b sharer SRAM 1 (256x128)
   * - 4b + 3
     - bank b waiter SRAM (256x32)

With 4 banks, bits 31:16 read zero.

Memory BIST
-----------

A write of ``CONTROL[0]`` starts BIST. A start while BIST runs or after it is done is ignored until the next
core reset. Counting from the edge that raises the start write's ``cfg_bvalid``, the slice takes no request out
of its request buffers after the second core edge and returns no request credit after the third. Acks are
still taken and completed until no transaction is open, and only then does March C- run on every macro at
once. ``STATUS[1]`` reads 1 in every read whose address is taken after the edge that raises the start write's
``cfg_bvalid``, until ``STATUS[2]`` rises at the end. A run takes fewer than 40,000 core cycles after the last
open transaction has ended. BIST overwrites the directory, so the request ports stay closed (``STATUS[4]``)
until the next core reset. BIST is a bring-up operation.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves running
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ingress buffers, TST, banks, egress, BIST, error counters, then walks all sets to I
     - AXI4-Lite slave and its control registers, ``cfg_clk``
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - AXI4-Lite slave
     - all traffic, the counters and BIST

- A core reset loses every request in flight. The mesh stop clears its own credit counters and buffers for
  this slice with it, and every cluster must be reset, or drop every line and lock homed in this slice,
  before the slice returns its first request credit.
- While the core domain is in reset or walking, the AXI4-Lite slave holds ``cfg_awready``, ``cfg_wready``
  and ``cfg_arready`` low, so no access is taken to logic in reset. The core logic's reset follows
  ``core_rst_n`` by four core edges at both ends (counting the edge that samples the pin), and the walk takes
  the 256 cycles after it. The readies are low from the fourth core edge after the pin falls, before any core
  register is cleared, until the walk has ended. At power-up and after test mode the edges count from the
  clock switch's set, the second ``core_clk`` fall after the pin, ``test_mode`` and ``scan_clk`` are all low. An access accepted before that completes, and its effect on
  the core may be lost in the reset. Responses already accepted complete.
- From the second ``cfg_clk`` edge that samples ``cfg_rst_n`` low until the third ``cfg_clk`` edge after it
  rises, ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` are low.
- ``cfg_clk`` runs through both resets, because its divider has no reset.
