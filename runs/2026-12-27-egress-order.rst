Order between banks on both egress channels
===========================================

The interface specification's section "Ordering and races" had two bullets that disagreed. One said that
grants of requests to different lines may leave in any order. The next fixed the order of grants that wait in
different banks at the same time, and grants from different banks are always grants of different lines. The
forward channel also takes its queue heads round robin by bank, but its order was neither stated nor tested.
A one-line fault that starts its search at the bank just sent, not the one after it, passed every test on
commit ``34d1b8f``:

.. code-block:: text

   old: fwd_start <= fwd_index + {{(BANK_BITS-1){1'b0}}, 1'b1};
   new: fwd_start <= fwd_index + {{(BANK_BITS-1){1'b0}}, 1'b0};

With it the main bench passed 16 of 16 items of sign-off's bench check (workload 1.8 requests a cycle), and the
grant order bench passed 3 of 3 runs, because it sent no request that leads to an invalidation.

The rules
---------

Commit ``6bcbcf3`` rewrites the bullets. Requests to different lines may complete in any order, so their
grants need not follow the order of their requests. What is free is only the cycle in which each grant becomes
ready. A bank's grants then leave in the order in which they became ready, and so do its forward channel
flits. Grants that wait in different banks at the same time share the grant channel round robin by bank, as
before. Forward channel flits (invalidations and forwards) that wait in different banks at the same time share
the forward channel in the same way, one flit a cycle, each searching upward from the bank after the one of
the previous flit, from bank 0 after a core reset. The microarchitecture's section "Egress" gives the same
searches. No RTL changed: the rules describe ``dir_egress`` and the banks' first-in first-out queues as they
are.

The test
--------

Commit ``26ac8e5`` extends the egress order bench (``tests/egress_order/egress_order_tb.sv``). After its 16
grant rounds, unchanged in method, it runs 12 forward rounds. In each it reads fresh lines, up to 2 in each
bank (the forward queue's depth), each by a random cluster and each line in a set of its own. Once every read
has its shared grant, another cluster acquires each line while the forward channel has no credit, so each
acquire queues one invalidation to the reader in its bank. After 120 cycles the bench gives one forward credit
for each invalidation, with 0 to 3 idle cycles after each in every other round, and sets each flit against the
rule: its bank, its type, its line, zero destination and waiter, and a vector that holds the reader alone. It
then acks every invalidation in random order, and checks that every acquire gets its exclusive grant. During
the forward rounds the bench keeps 4 grant credits at the slice and checks each grant against its request in
any order. The first forward round fills every bank with 2, so the correct order is banks 0 to 7 twice. The
other 11 draw each bank's count from 0 to 2.

The fault is planted as the ``[[fault]]`` ``forward_search_start`` (``tests/faults/egress_fwd_rr_start.patch``,
command ``make extra_benches``, message "forward from bank"). The grant search fault ``grant_search_start`` now
looks for "grant from bank", since the forward message also holds the words "expected bank".

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL as committed
     - forward search fault
     - grant search fault
   * - ``make extra_benches``, seeds 1 to 3
     - 3 of 3 pass (401 requests, 265 to 275 grant flits and 102 to 107 forward channel flits a run, about
       4,980 cycles)
     - 3 of 3 fail, first at the forward rounds' second flit
     - 3 of 3 fail, first at the grant rounds' second flit
   * - sign-off ``--only bench`` (main bench, Verilator)
     - 16 of 16 items pass
     - 16 of 16 items pass
     -

With the forward search fault the second flit comes from bank 0 again:

.. code-block:: text

   ERROR cycle 2894: forward from bank 0, expected bank 1 (search from bank 1)
   ERROR cycle 2898: forward from bank 1, expected bank 2 (search from bank 2)
   BENCH FAIL forward from bank 0, expected bank 1 (search from bank 1)

Sign-off ``--only lock,design,bench,coverage,mutants,faults`` on commit ``26ac8e5`` with the tools README
change after it (``00dcbb7``) passed all six checks. Coverage read 99.5% of lines and 98.4% of branches, the
same as the main bench alone, and mutants 30 of 30 and 20 of 20 caught. The faults check read:

.. code-block:: text

   pass grant_search_start: the command exited with 2 and printed 'grant from bank'
   pass forward_search_start: the command exited with 2 and printed 'forward from bank'

Open
----

- At a release, sign-off counts the main bench alone for coverage and mutants, and the main bench does not
  judge the order between banks on either channel. The order is then held only by ``make extra_benches`` and
  the faults check.
- The bench checks the order only where every waiting flit is in its queue when the credits come, at 8 banks
  only. It does not check a flit that enters a queue while flits are leaving.
- On the forward channel it queues invalidations of acquires only. Forwards of a release to a waiter and the
  invalidations of an eviction share the same queues and search, but the bench does not queue them.
- The order within a bank is not checked. The bench matches a flit to the waiting grant or invalidation of its
  bank with the same request or line, in any order, because the cycle in which each became ready is not seen at
  the ports.
