Protocol models
===============

The lock directory protocol and the bank and TST pipeline that runs it are checked with two Murphi models,
explored exhaustively by rumur at the smallest sizes at which requests collide. Both live in
``model/murphi``, and ``make model`` builds and runs them (it is not part of CI). The message model
describes what the interface specification promises. The pipeline model describes, cycle by cycle, how the
microarchitecture note keeps that promise.

Message model
-------------

``dir_msg.m`` has one directory set with its ways, the TST as a list of transactions, the waiter node pool
and victim slots of one bank, a few clusters, and the mesh between them.

- The directory keeps I, S (cluster vector) and E (owner and a waiter queue with a sentinel node) for each
  way. A transaction holds its line in transition while invalidation acks or a handoff ack are outstanding,
  and an eviction holds the victim as a second address until its last ack.
- Requests (read, acquire, release), grants (shared, exclusive, busy, released, retry), invalidations,
  forwards, acks and the line handed from a releaser to its waiter are messages. Each kind has one slot per
  cluster and line, and the slots are delivered in any order, so the grant and forward channels are
  unordered against each other.
- A request is processed when it is the oldest waiting request to its line and no transaction holds the
  line as first or second address.
- A cluster may drop a shared copy without a message. It acks every invalidation that does not reach an
  owner. An invalidation that meets its own outstanding read makes the read's grant usable once, without
  caching the line.
- A message that a state does not expect is an error. So is an error grant to a cluster, because the model's
  clusters never send a bad request.

Its checks are: at most one owner a line, no S copy while a line is owned, every S or E copy covered by the
directory (vector, owner, pending eviction ack or handoff), every used waiter node accounted for, waiters
handed the line in queue order, no deadlock, and a liveness property that from every state a state with no
request outstanding can be reached.

Pipeline model
--------------

``dir_pipe.m`` has one bank with one set of two ways, the TST with its entry fields and states (WAIT,
READY, BANK, HOLD, wait chains, ``has_next``, match address, ack count, grant flags,
``aux``), the bank's new and internal queues with their credits, the victim table, the free bitmap, the
waiter SRAM, the grant queue of 3 places and the forward queue of 2 with their reservations, the two output
registers and both request ports and the ack port. One rule is one clock cycle, and every register takes its
value at the end of it:

- cycle 1: match of both port heads, allocation and new queue write, taking the heads in arrival order (port 0
  first in a cycle) and a younger head only with the older one and to another bank;
- cycle 2: dispatch (internal queue first, not in two consecutive cycles, only with room in both response
  queues);
- cycle 3: victim table compare and free node;
- cycle 4: tag compare, directory write-back, eviction into the victim table, waiter read for a release,
  grant and forward header into the queues, U4;
- cycle 5: waiter data into the forward and U5, waiter write of an enqueue;
- cycle 6 and 7: U4 applied, grant and forward at the ports, grant-left and invalidation-left reports to the
  TST.

A second match address for the victim line, which the plan first gave the TST and the RTL does not build, is
behind the switch ``SECOND_MATCH``, off in every run of ``make model``. The three-stage victim release, the
internal picker's priority and retirement from registered fields are modelled as the note gives them, and
nothing else stalls or bypasses. The clusters follow the rules of the
message model, except that they never drop a shared copy, and they act between cycles. The mesh stop returns
grant and forward credits at arbitrary times. Each run has a budget of reads and acquires (releases are
free), so every run ends, and a finished run must be quiescent. A state that can only repeat itself is then a
deadlock.

Its checks are those of the message model (without liveness) and in addition: same-line requests applied in
arrival order (a ghost ticket), a forward and a handoff completion naming the head waiter, at most one bank
operation a line, no overflow of any queue, response reservations covering the queues, U4 only for an entry in
BANK, U5 only for a handoff, acks and grant reports only for entries that expect them, and no request meeting
a way in T. Covers of the races (victim table bounce, a request for a victim line at allocation, victim
release, both completions, retry, full TST, response queues full, three grants queued, a grant used once, a
line handed over before its handoff ack) must each be hit, or the run fails.

Sizes and results
-----------------

Both models run on 4 threads, with the verifier compiled with ``-O2 -mcx16``. Clusters and lines are
scalarsets, and every field that a state does not use is undefined. The times below are for the search
alone, from one ``make model`` that took 11 minutes with the twelve fault variants and the compilation.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
     - result
   * - ``msg_a``
     - 3 clusters, 2 lines, 1 way, 3 TST entries, 3 nodes, 2 victim slots, 1 request a cluster
     - 1,173,440
     - 52 s
     - pass
   * - ``msg_b``
     - 4 clusters, 1 line, 3 TST entries, 4 nodes (a queue of 3 waiters)
     - 262,180
     - 9 s
     - pass
   * - ``msg_c``
     - 2 clusters, 2 lines, 1 way, 2 TST entries, 2 nodes, 2 victim slots, 2 requests a cluster
     - 382,624
     - 8 s
     - pass
   * - ``pipe_a``
     - 3 clusters, 3 lines, 2 ways, 2 TST entries, 3 nodes, 2 victim slots, bank queues of 2, grant queue of
       3, forward queue of 2, empty start, budget 4
     - 5,777,927
     - 66 s
     - pass
   * - ``pipe_b``
     - as ``pipe_a`` with 3 TST entries, starting from a full set (two lines in S), budget 3
     - 15,701,950
     - 196 s
     - pass

Each model also has fault switches. ``make model`` runs every fault variant and requires an error trace from
it, so each check is seen to fail. With 4 threads the first error found can differ from run to run, and the
table gives the one we saw first.

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - error seen
   * - ``msg_fault1``
     - a request to a victim line does not wait for the victim's acks
     - at most one owner, or an invalidation reaching the new owner
   * - ``msg_fault2``
     - a cluster caches a shared grant that an invalidation met
     - S copy not covered
   * - ``msg_fault3``
     - the handoff completion ignores the next pointer
     - waiter node leaked
   * - ``msg_fault4``
     - an acquire on a shared line is granted before its acks
     - at most one owner
   * - ``msg_fault5``
     - a line in handoff stops matching when the forward is sent
     - acquire by the owner (which the RTL answers with an error grant)
   * - ``pipe_fault1``
     - no victim table compare
     - at most one owner
   * - ``pipe_fault2``
     - a read entry retires before its grant has left
     - grant report for a free entry
   * - ``pipe_fault3``
     - victim release in one stage
     - bounce names a retired entry
   * - ``pipe_fault4``
     - the handoff completion reads the freed head node
     - owner not covered, error grant, or a read of a node never written
   * - ``pipe_fault5``
     - port 0's head always taken first, whatever the arrival order
     - same-line request applied out of arrival order
   * - ``pipe_fault6``
     - the last victim ack starts no victim release
     - deadlock
   * - ``pipe_fault7``
     - the victim release clears its flag in two stages, as before the cycle-5 responses
     - bounce names a free entry

Each of these counterexamples except that of ``pipe_fault7`` is written out as a directed bench case, cycle
by cycle, in ``tests/cases/model_counterexamples.md``. ``pipe_fault7`` came after the bench was frozen, and
no directed case follows its trace.

What the models found
---------------------

Neither model finds an error in the protocol of the interface specification or in the pipeline of the
microarchitecture note at these sizes. Writing them forced the following decisions, and the traces showed the
following points.

- An invalidation can reach a cluster that no longer holds the line, because a shared copy is dropped
  without a message. The cluster must ack it. Only an invalidation that reaches an owner is an error.
- With silent drops, an invalidation of an old copy can also meet a new read that the directory has not yet
  processed. The cluster then uses that read's grant once and does not cache it. This is safe and costs one
  extra read.
- Same-line order is the order in which the directory applies requests. A queued acquire is applied when it
  is queued, and its line arrives later by handoff, so a read accepted after it gets its busy grant first.
- The releaser's next acquire and the new owner's release can both reach the slice before the handoff ack.
  Both must wait behind the releasing entry until the handoff completion has written the new owner,
  otherwise they get error grants.
- A line installed by an eviction is itself evictable at once, while its entry still counts the first
  victim's acks. Its invalidation can then leave before its own shared grant, which is the race of design
  review R7 reached without an acquire. The cluster rule covers it.
- The race of design review R12 (a read of X evicting V while an acquire of V passes the TST on the other
  port) needs two victim slots in use, and is caught only by the bank's victim table compare.
- The second match address in the TST is not needed for correctness. Without it, as the RTL is built, both
  pipeline sizes pass, because the victim table compare bounces every request for a victim. It would save
  one bank operation for each such request.
- No request ever meets a way in T. The pipeline's bounce for that case cannot be reached by a test.
- A fixed priority for port 0 (port 1 stalled whenever port 0's head is valid and in the same bank) would let
  a steady port 0 stream to one bank hold port 1, and every request behind its head, indefinitely. It would
  also break the order of arrival. The microarchitecture takes the heads in arrival order, the pipeline model
  checks the same-line order from arrival at the ports, and the fixed priority fails that check
  (``pipe_fault5``).
- The timing claims of the microarchitecture note hold, and each is needed: the three-stage victim release, an
  entry alive until its grant has left, U5 (the freed head node can be reused and rewritten before the
  handoff ack) and acceptance in arrival order. Acks never come before their count, and waiter reads and
  writes never fall in one cycle.

What they leave out
-------------------

- Several banks. With one bank the two port heads are never accepted in one cycle, and there is one update
  bus.
- Ingress buffers beyond the head register. A flit enters the head register of a port at once or waits in
  the mesh, so the arrival counts of the port 1 ingress unit are not modelled, only the order they give.
- Silent drops of shared copies in the pipeline model (the message model has them), request and ack
  credits, request IDs, the initialisation walk, BIST, resets and the AXI4-Lite side.
- Bad requests and bad acks (release by a non-owner, unknown types, wrong transaction IDs), which end in error
  grants or dropped acks. The bench covers them.
- Larger sizes. The message model has at most 4 clusters, one or two lines and one way. The pipeline model
  has 3 clusters, 3 lines, 2 ways, at most 3 TST entries and at most 4 reads and acquires in a run (3 from a
  full set), so it has queues of at most 2 waiters. Longer waiter queues are covered by ``msg_b`` and the
  bench. A run with 3 TST entries from an empty set and a budget of 4 explored about 18 million states with
  the second match address on and did not finish in five minutes, so it was cut to the two runs above.
- A bank held by a full grant queue. With at most 3 TST entries a bank never has more than 3 operations
  holding grant reservations, so the third place is used (the cover "three grants queued" in ``pipe_b``) but
  the grant limit never holds a dispatch at these sizes. The forward queue's limit does. A variant that
  dispatches past the grant limit explored the same states as ``pipe_b`` with the second match address on,
  and found no error. Reaching the
  limit needs 4 TST entries and 4 requests, more than the 3-entry run above that already exceeds five
  minutes. The bench holds the grant channel in its random and resets runs, which fills the banks' grant
  queues.
- Liveness in the pipeline model. Its proof step is too slow at 3 million states and more, so the pipeline
  model relies on the budget and the deadlock check. A request held forever by a fair but unlucky schedule
  (such as a high-index replay that the internal picker keeps passing over) is not an error there.
