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

Commits ``26ac8e5`` and ``c5f5f9e`` extend the egress order bench (``tests/egress_order/egress_order_tb.sv``).
After its 16 grant rounds, unchanged in method, it runs 12 forward rounds. Each round takes fresh lines, up to
2 in each bank (the forward queue's depth), each in a set of its own, and queues one forward channel flit in
the line's bank while the forward channel has no credit. The flit is at random one of two kinds:

- an invalidation: cluster A reads the line, and once A has its shared grant, cluster B acquires it;
- a forward: A acquires the line, and once A has its exclusive grant, B acquires it and waits as the line's
  waiter, and A then releases it.

After 120 cycles the bench gives one forward credit for each flit, with 0 to 3 idle cycles after each in every
other round, and sets each flit against the rule. It checks the bank, and then the contents:

- an invalidation: its type, line, zero destination and waiter, and a vector that holds A alone;
- a forward: its type, line, A as destination, B as waiter, and B's request ID in bits 71:64. The forward
  answers B's acquire and A's release, which get no grant.

The bench then sends every ack in random order, an invalidation ack from the reader or a handoff ack from the
releaser, and checks that each acquire after an invalidation gets its exclusive grant. During the forward
rounds the bench keeps 4 grant credits at the slice and checks each grant against its request in any order.
The first forward round fills every bank with 2, so the correct order is banks 0 to 7 twice. The other 11 draw
each bank's count from 0 to 2.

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
     - 3 of 3 pass (444 to 467 requests, 218 to 226 grant flits and 101 to 110 forward channel flits a run, 51
       to 59 of them forwards, about 5,000 cycles)
     - 3 of 3 fail, first at the forward rounds' second flit
     - 3 of 3 fail, first at the grant rounds' second flit
   * - sign-off ``--only bench`` (main bench, Verilator)
     - 16 of 16 items pass
     - 16 of 16 items pass
     -

With the forward search fault the second flit comes from bank 0 again:

.. code-block:: text

   ERROR cycle 2897: forward from bank 0, expected bank 1 (search from bank 1)
   ERROR cycle 2901: forward from bank 1, expected bank 2 (search from bank 2)
   BENCH FAIL forward from bank 0, expected bank 1 (search from bank 1)

A probe that swapped the destination and waiter fields of the forward channel flit in ``dir_egress`` failed
3 of 3 runs at the first forward, and was not kept:

.. code-block:: text

   ERROR cycle 2907: forward channel flit 0x00000000000000d500a27caf6190fce5, expected a forward of line 0x395ec321f9 to cluster 20 for cluster 19

Sign-off ``--only lock,design,bench,coverage,mutants,faults`` on commit ``26ac8e5`` with the tools README
change after it (``00dcbb7``), before the forwards were added, passed all six checks. Coverage read 99.5% of
lines and 98.4% of branches, the same as the main bench alone, and mutants 30 of 30 and 20 of 20 caught. The faults check read:

.. code-block:: text

   pass grant_search_start: the command exited with 2 and printed 'grant from bank'
   pass forward_search_start: the command exited with 2 and printed 'forward from bank'

CI on a clean clone of ``c5f5f9e`` (the bench with forwards) with an empty HOME passed 21 of 21 steps. Its
function step (sign-off ``--only lock,design,bench,coverage,mutants,faults``) passed all six checks, with
coverage at 99.5% of lines and 98.4% of branches, mutants 30 of 30 and 20 of 20, and both faults caught.

Run under the release bars
--------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of ``c5f5f9e`` with an empty build folder (27
December, 08:06 onwards), the first whole run under the release bars since release 1.1. At a release the
coverage and mutants checks count the main bench alone, and it passed them with the same figures:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 290 s
   PASS  mutants      2 of 2 items passed, 5346 s
   PASS  routing      5 of 5 items passed, 12553 s
   PASS  faults       2 of 2 items passed, 5 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS auklet_dir: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the layout equals that of ``d2184f2``: power 172.4 mW, setup +14.9 ps (func and bist, SS),
hold +7.4 ps (FF), IR 1.30%, 112,991 placed cells, 1.397 m of wire and 137,195 timed endpoints. The flow gave
WNS +15.1 ps, hold +7.4 ps, an SRAM lead of 73.1 ps and no wiring fault in any routing stage, and the own
steps gave 1.357 requests a cycle at 4 banks and 288.6 ps at the clock switch crossing (SS). All 26 steps
passed, the IR check at BIST activity (1.91% on VSS at 245.0 mW) among them, and the regenerated timing model
and top-level check tables differ from the committed ones only in their header lines.

Other statements that disagreed
-------------------------------

A read of the interface specification against the other documents and the RTL, with four short simulations of
the top, found four more statements that could not all hold. Commit ``27fcf66`` corrects the documents, and
no RTL changed.

.. list-table::
   :header-rows: 1

   * - statement
     - what was seen
     - now
   * - grants leave within 8 cycles of the request flit, when the request meets no other request to its line
       and its bank is idle
     - an acquire of a line in S sent its invalidation in cycle 7 and its grant in cycle 17, after the ack; a
       queued acquire has no output, and a grant also waits for a credit and for other banks' grants ahead
     - the bound is to the first output (grant slot, or the invalidation or forward sent), with a free output
       channel
   * - exactly 8 credits on each ingress channel after the walk
     - a BIST start written at the first access after the walk stopped the request credits at 7 in about half
       of the resets (by the phase of ``cfg_clk``), as the BIST section requires
     - 8 credits, fewer on the request channels when BIST starts in those cycles
   * - a request for a line not in its set takes a way, or evicts one
     - a release of a fifth line in a set full of S lines got an error grant and sent no invalidation, as the
       outcome table says and the RTL does (reads and acquires only)
     - a read or acquire takes a way or a victim, and a release or unknown request never does
   * - (integration notes) the egress counters leave reset two edges after ``core_rst_n`` rises
     - the first grant credit counted was sampled at the fifth edge, as the interface's four edges give
     - four core edges, counting the edge that samples the pin

A read of the integration notes against the tables they include (the timing model and top-level check
tables of the ``d2184f2`` views) found figures left from release 1.1: the ``core_clk`` insertion delays, the
reset bound at the pin, and the top-level margins. Commit ``feff902`` gives the current figures, names the
release 1.1 figures of the top-level check without multicycle paths as such (that check was not run on the
current views), says that the BIST run clocks the macros only in its March C- window (2,560 of 5,221 cycles),
and says that no make target builds early views, since ``make views`` always starts from the routed database.

The same kind of read of the microarchitecture against the RTL, with three short simulations, found seven
statements that the code contradicts, none of them a fault of the RTL. Commit ``d28d5ff`` corrects them:

- The hazard list called the victim release pipe two-stage. It has three stages, as its own section says.
- The list of what delays a request left out a flit of another bank ahead on the output channel, and an older
  head on the other port. Two acquires in one cycle to idle banks 1 and 2 sent their invalidations in cycles
  7 and 8 with credits in hand.
- The grant was said to leave before or after U4. It always leaves after it: U4 is applied at the end of cycle
  6, and the grant reaches its port in cycle 7 at the earliest.
- The internal queue is written the cycle after the TST's pick, not at the end of cycle 1.
- ``a_valid`` was called a cycle-2 register. It is high in cycle 3, when the SRAMs read.
- A read hit in S writes the sharer SRAM even when the requester is already in the vector.
- The uncleared sharer and waiter SRAM data is read (every operation reads the whole sharer row, and every
  release reads the waiter SRAM) and discarded. It is not "never read".

A read of the README and the specification against the run records found five figures that differ from their
records, a count of model counterexample cases (12, not 13), and two statements about the grid and the clock
latency that the layout no longer matches. Commit ``f1d6fd7`` corrects them.

The design review and the protocol models page were read against the bench, the models and the RTL
(commits ``8717b8d`` and ``c44ad65``):

- Rows R3, R4, R7 and R12 still read "bench open", although the bench runs they name (races, eviction, the
  model cases) exist and passed in the whole sign-off run of ``412babc``, on which they are now closed. Rows
  R8, R12, R15 and R16 named runs that do not exist or do less than they said, and now name what runs. No
  bench run uses the 6-cycle mesh-stop turnaround that the integration notes allow (R15).
- Every checked run of ``make model`` had the pipeline model's second match address for a victim line on,
  though the RTL does not build it. The switch is now ``SECOND_MATCH``, off by default, and its cover became
  one of a request for a victim line at allocation. ``make model`` (rumur installed from Debian's package)
  then passed both pipeline sizes and saw every fault variant fail:

.. list-table::
   :header-rows: 1

   * - run
     - with the second match (before)
     - as the RTL is built (now)
   * - ``pipe_a``
     - 5,714,643 states, 64 s, pass
     - 5,777,927 states, 66 s, pass
   * - ``pipe_b``
     - 14,761,594 states, 184 s, pass
     - 15,701,950 states, 196 s, pass
   * - ``pipe_fault1`` to ``pipe_fault7``
     - each fails
     - each fails, with the same errors

Credit loop at the longest turnaround
-------------------------------------

The interface let a credit come "in cycle 2 at the earliest", so nothing bounded the credit loop from above,
and every bench run used the testbench's mesh stop, which turns a credit around in 3 cycles by the
interface's count (its setting is 4). A probe that delayed every ingress credit by 3 cycles passed all 16
items of sign-off's bench check, because a 3-cycle turnaround still closes the loop within 8 cycles. The
interface now says that a credit is at the port in the cycle after its flit leaves the buffer (commit
``8dae89f``).

Commit ``653accb`` adds the turnaround bench (``tests/turnaround/turnaround_tb.sv``), an ``[[extra_bench]]``
that instantiates the locked testbench and sets its mesh stop's turnaround to the 6 cycles that the
integration notes allow, the longest that 8 credits cover at one flit a cycle. It runs the sustained
workload, which fails below 1.5 requests a cycle. The late credits are planted as the fault
``ingress_credit_late``.

.. list-table::
   :header-rows: 1

   * - turnaround (interface's count)
     - requests a cycle, RTL as committed
     - with credits 3 cycles late
   * - 3 (main bench, Verilator)
     - 1.802
     - 16 of 16 items pass
   * - 6 (turnaround bench, simulator / Verilator)
     - 1.813 / 1.805
     - 1.437, fails
   * - 8 and 9 (probe runs)
     - 1.567 and 1.437 (fails)
     -

A probe of the ports confirmed the counts: with the bench's setting at 4 and 7, every flit followed the credit
that it used by 3 and 6 cycles. Sign-off ``--only lock,design,bench,coverage,mutants,faults`` on the change
passed all six checks, with the three faults caught. CI on a clean clone of ``4ada276`` with an empty HOME
passed 21 of 21 steps, with the same six checks and the three faults in its function step.

Open
----

- At a release, sign-off counts the main bench alone for coverage and mutants, and the main bench does not
  judge the order between banks on either channel. The order is then held only by ``make extra_benches`` and
  the faults check.
- The bench checks the order only where every waiting flit is in its queue when the credits come, at 8 banks
  only. It does not check a flit that enters a queue while flits are leaving.
- On the forward channel it queues invalidations of acquires and forwards of releases. The invalidations of an
  eviction share the same queues and search, but the bench does not queue them.
- ``pipe_fault7`` (the victim release clearing its flag a stage early) has no directed bench case, because the
  bench was frozen before it. Its RTL counterpart (``released`` taken from ``release2``) passed all 16 items
  of sign-off's bench check (workload 1.812 requests a cycle). By reading the TST, not by a run, it changes
  only latency: a request bounced behind an entry that has already retired wakes at once, because an entry in
  WAIT wakes when its wait target is not valid, and one that waits on a reused entry waits until that entry
  retires.
- The order within a bank is not checked. The bench matches a flit to the waiting grant or invalidation of its
  bank with the same request or line, in any order, because the cycle in which each became ready is not seen at
  the ports.
