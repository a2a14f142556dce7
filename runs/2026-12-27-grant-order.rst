Grant order between banks
=========================

The grant channel takes up to two grant queue heads a cycle from different banks in round-robin order. After
each flit the search should start at the bank after the one in the last filled slot. A one-line fault in
``dir_egress`` that starts it at that bank itself, so that a bank still waiting is served again at once,
passed every test that CI runs on commit ``25a1ab8``. It is this change:

.. code-block:: text

   old: gnt_start <= last_index + {{(BANK_BITS-1){1'b0}}, 1'b1};
   new: gnt_start <= last_index + {{(BANK_BITS-1){1'b0}}, 1'b0};

The fault changes only the order of grants from different banks. No grant is lost or duplicated, every bank
is still served, and each flit still carries two grants while two banks wait. The main bench's reference model
accepts grants to different lines in any order, as the interface allowed. With the fault, all 12 runs of the
main bench pass in Verilator, the workload reads 1.821 requests a cycle (1.802 without it) and the latency run
6 cycles. The order is still seen at the ports, in which bank fills slot 0 and slot 1 of each flit, so we made
it part of the interface and added a test of it.

The rule and the test
---------------------

The interface specification, section "Ordering and races", now states the order. Grants that wait in
different banks at the same time share the channel in round-robin order of bank, each flit takes the first
two waiting banks found by searching upward from the bank after the last filled slot of the previous flit, and
the search starts at bank 0 after a core reset. The microarchitecture's section "Egress" gives the same start.

A port can tell which banks have a grant waiting only while the grant channel has no credit, so the new bench
(``tests/egress_order/egress_order_tb.sv``) works in rounds. In each round it sends reads of fresh lines over
both request ports, up to 3 to each bank (the grant queue's depth), each line in a set of its own so that no
eviction or retry can occur. It gives no grant credit until 120 cycles after the last request, when every
grant waits in its bank's queue. It then gives exactly as many credits as the rule needs flits, with 0 to 3
idle cycles after each in every other round, and sets each flit against the rule. It also checks each slot
against its request (shared grant, line, destination and ID), and fails on a flit without a credit, on a
forward, and on a request left unanswered. The first round fills every bank, so the correct order is banks
0 and 1, then 2 and 3, and so on. The other 15 rounds draw each bank's count from 0 to 3.

The bench is an ``[[extra_bench]]`` of the sign-off configuration with seeds 1 to 3, so sign-off's coverage and
mutants checks count it outside a release. ``make extra_benches`` runs it on the RTL in the simulator, among
the own checks of CI and of the full sign-off run. The fault itself is planted as the ``[[fault]]``
``grant_search_start`` (``tests/faults/egress_rr_start.patch``), whose command is ``make extra_benches``, and
CI's function step now runs sign-off's faults check with it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL as committed
     - with the fault
   * - ``make extra_benches``, seeds 1 to 3
     - 3 of 3 pass (about 200 requests and 110 grant flits a run, 2,770 cycles)
     - 3 of 3 fail, first at the round's second flit
   * - bench in Verilator, seeds 1 to 3
     - 3 of 3 pass
     - 3 of 3 fail
   * - sign-off ``--only coverage,faults``
     - coverage pass (lines 99.5%, branches 98.4%), faults pass
     -

With the fault the first round's second flit reads banks 1 and 2 in place of 2 and 3:

.. code-block:: text

   ERROR cycle 434: slot 0: grant from bank 1, expected bank 2 (search from bank 2)
   ERROR cycle 434: slot 1: grant from bank 2, expected bank 3 (search from bank 2)
   BENCH FAIL slot 0: grant from bank 1, expected bank 2 (search from bank 2)

Sign-off's faults check reads "the command exited with 2 and printed 'expected bank'", after the same command
passed on a clean copy.

The whole sign-off run of ``412babc`` (``make signoff`` on a clean checkout with an empty build folder, 27
December, 00:55 onwards) read SIGNOFF PASS, 30 passed and 4 not applicable, with the faults check and the
record check (20 of 20 figures within their bounds) among those passed:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS auklet_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The layout came out as before: setup +15.1 ps and hold +7.4 ps in the flow, SRAM lead 73.1 ps, 1,194 and 4
ECO cells, and no wiring fault in any routing stage. CI on a clean clone of the same commit with an empty HOME
passed 21 of 21 steps, and its function step ran the faults check beside the mutants check (30 of 30 and 20
of 20 caught).

Open
----

- At a release, sign-off counts the main bench alone for coverage and mutants, and that bench does not judge
  the order between banks. The order is then held only by ``make extra_benches`` and the faults check.
- The bench checks the order only where every waiting grant is already in its queue when the credits come. It
  does not check a grant that enters a queue while flits are leaving, and it runs 8 banks only.
- The forward channel also takes its queue heads in round-robin order. Its order between banks is not stated
  in the interface and no bench judges it, so the same kind of fault there would likely pass every test.
