Four-bank throughput after the cycle-5 responses
================================================

After the bank's responses moved to cycle 5, the 4-bank workload sustained 1.182 requests per cycle, below
its bound of 1.2, against 1.343 before. The 8-bank figure fell from 1.802 to 1.748.

Cause
-----

We counted, for each bank and each cycle of the 14,000-cycle measurement window, why the bank did or did not
dispatch, and at the TST why the port 0 head was not accepted. The counters were attached to the 4-bank build
of the workload run from outside the RTL and are not part of the repository. Sums over the four banks
(56,000 bank cycles):

.. list-table::
   :header-rows: 1

   * - bank cycle
     - 2-entry grant queue
     - 3-entry grant queue
   * - nothing queued
     - 19,231
     - 19,849
   * - dispatch
     - 17,272
     - 19,789
   * - no dispatch, dispatched in the previous cycle
     - 12,770
     - 14,137
   * - stalled, grant counter full
     - 6,328
     - 0
   * - stalled, forward counter full
     - 399
     - 2,225
   * - grant queue head not taken by the egress
     - 648
     - 1,630
   * - bounces and victim blocks (cycle 5)
     - 8
     - 10

.. list-table::
   :header-rows: 1

   * - TST port 0 head, 14,000 cycles
     - 2-entry grant queue
     - 3-entry grant queue
   * - accepted
     - 8,451
     - 9,704
   * - held, bank's new queue full
     - 2,384
     - 1,516
   * - held, port 1 first or other order rule
     - 3,165
     - 2,780
   * - held, no free entry
     - 0
     - 0
   * - mean TST occupancy (most)
     - 15.6 (27)
     - 16.6 (28)

The TST never filled, the victim bypasses caused almost no bounces, and the egress took nearly every grant
in its first cycle. The loss was in the banks, which stalled on the grant reservation counter in 11% of their
cycles, and so backed up their new queues into the TST.

A grant reservation is taken at dispatch (end of cycle 2) and returned when the grant leaves the queue. The
grant now enters the queue at the end of cycle 5 instead of 4, so it leaves in cycle 6 at the earliest and
the counter drops at the end of that cycle. With 2 places, a bank dispatching in cycles 2 and 4 still counts
both reservations in cycle 6 and dispatches in cycle 7 instead. Its peak rate fell from 1 in 2 cycles to 2 in
5. Unused forward reservations return at the end of cycle 5, which is in time for the dispatch in cycle 6, so
the forward queue was not affected.

Fix
---

- The grant queue has 3 entries, and a bank dispatches while its grant counter is below 3. The forward queue
  and its counter are unchanged.
- No cycle-4 path changed. The queue is still written from the cycle-5 registers, with each slot's write
  enable decoded from a 2-bit pointer flop instead of a 1-bit one. The egress reads the head through a 3-way
  select instead of a 2-way one, in parallel with its arbitration.
- The cost is 66 flops and a pointer bit in each bank (544 flops in the 8-bank slice).

Results
-------

Both placements were made from the same branch head with the same settings, before and after the change.

.. list-table::
   :header-rows: 1

   * - figure
     - 2-entry grant queue
     - 3-entry grant queue
   * - 4-bank workload (requests per cycle)
     - 1.182
     - 1.357
   * - 8-bank workload, bench (requests per cycle)
     - 1.748
     - 1.802
   * - placed WNS at SS (ps)
     - -20.8
     - +17.9
   * - placed TNS (ns)
     - -0.131
     - 0.0
   * - cells after placement
     - 119,756
     - 120,963
   * - scan flops
     - 17,146
     - 17,690
   * - worst slack into ``gnt_reserved`` (ps)
     - +49.4
     - +28.5
   * - worst slack into the grant output register (ps)
     - +46.1
     - +39.5
   * - worst slack into the grant queue slots (ps)
     - +279.8
     - +200.1

The worst placed paths are the same kinds in both runs (cycle 4 case select into ``e_outcome``, and the free
node search into ``d_node``), and none passes through the grant queue. Their spread of about 40 ps between
the two runs is placement noise, not the change:

.. code-block:: text

   g_bank[6].u_bank.u_tag...u_macro  ->  g_bank[6].u_bank.e_outcome[0]   17.9
   g_bank[7].u_bank.e_head[2]        ->  g_bank[7].u_bank.d_node[0]      18.7
   g_bank[6].u_bank.e_head[7]        ->  g_bank[6].u_bank.d_node[1]      19.4
   u_tst.bank[6][2]                  ->  u_tst.int_op_q[47]              19.8
   g_bank[1].u_bank.e_give_node      ->  g_bank[1].u_bank.d_node[2]      21.1

The bench passed all 16 runs on the new RTL. Equivalence proved the placed database equal to the RTL. The
4-bank runner passed at 1.357.

Not checked
-----------

- The clock tree, routing and the routed timing were not rerun.
- The pipeline model still has one depth for both response queues, 2, so it does not cover a third grant
  entry. It needs a separate grant queue depth of 3.
- Forward counter stalls rose to 4% of bank cycles, since banks now dispatch more often. A third forward place
  would recover part of that. It was not tried, because the bound is met with margin.
