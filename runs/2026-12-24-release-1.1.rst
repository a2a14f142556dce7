Release 1.1 candidate run
=========================

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit ``a9b38a7`` with an empty build
folder, from 22:56 on 24 December to 02:02 on 25 December. It rebuilt the layout (the same figures as the flow
run of 22:14), wrote the views, ran every check of the sign-off command with ``-j 4`` under the release bars,
then the own checks, the SDC and SPEF checks of the views and the hand-off folder. ``signoff/pending`` was
empty.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 402 s
   PASS  placement    4 of 4 items passed, 1523 s
   FAIL  gatesim      12 of 24 items passed, 1547 s
           fail final/test=workload: fails from seed2: BENCH FAIL AXI4-Lite ready or valid high while cfg_rst_n is low, after: ERROR cycle 6: AXI4-Lite r
   PASS  equiv        6 of 6 items passed, 1711 s
   PASS  slack        72 of 72 items passed, 3229 s
   PASS  ir           2 of 2 items passed, 3305 s
   PASS  drc          3 of 3 items passed, 3729 s
   PASS  routing      5 of 5 items passed, 8957 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL auklet_dir (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is **SIGNOFF FAIL**, on the gate-level simulation alone. Of its 24 items, the 12 on the routed
netlist failed, each from random power-up state 2 (``+verilator+rand+reset+2 +verilator+seed+2``) and each at
cycle 6 with the same message. The synthesized netlist passed from every state, and so did the routed netlist
from the all-ones state and states 1 and 3.

The testbench checks that every AXI4-Lite ready and valid is low from 6 core cycles after ``cfg_rst_n`` falls.
At power-up it counts those 6 cycles from cycle 0, while it counts the core reset from the clock switch's set
(``SWITCH_SET_CYCLES``, 2 cycles). The configuration reset is synchronous to ``cfg_clk``, half the root's rate,
and takes two of its edges once the switch has opened the root. A start state in which the divider's phase
costs one more root cycle would miss the allowance. This cause was read from the testbench and the RTL and
was not confirmed by a run. The routed netlist of 1.1 has other instances than 1.0's, so the simulator draws
other start values for the same seed, and 1.0's release run never met the state. The test stays in as it is.

Cause, confirmed by simulation
------------------------------

The candidate's routed netlist was simulated again from state 2 (test ``bist``) with every edge of the first
14 core cycles printed: the root clock, ``cfg_clk``, the divider flop, the two synchronizer stages of the
configuration reset and the AXI4-Lite handshake outputs. The pins fall at 0.1 ns. The switch passes the root
from the core edge that ends cycle 2, its set. The divider flop takes its first value there, so the first
``cfg_clk`` pulse in the tile's phase rises on the edge that ends cycle 4, one ``cfg_clk`` cycle after the set.
The first stage samples the pin on that edge, the second stage on the edge that ends cycle 6, and the
readies and valids are low from the falling edge in cycle 7. In this start state ``bvalid`` and ``rvalid``
came up high, and the bench, counting 6 cycles from cycle 0, judged them at the falling edge in cycle 6.

The specification ("Resets", "Minimum length") counts the configuration reset from the clock switch's set and
gives ``cfg_clk`` one of its cycles there, after power-up, to come into phase, then one edge to meet the pin
and two synchronizer stages. That puts the outputs low by cycle 11; the netlist had them low at cycle 7. The
bench's count was stricter than the specification at power-up only. It now counts the configuration reset's
power-up allowance from the switch's set plus one ``cfg_clk`` cycle (``CFG_CLOCK_START_CYCLES``), as it
already counted the core reset from the set, and keeps 6 core cycles for every later ``cfg_rst_n``. The test
and its check stay in with that count.

With the corrected bench, the candidate's routed netlist passed all 12 gate-level tests from the all-ones
state and from random states 1 to 10 (132 runs, the sign-off command's gate-level bench and options). The RTL
bench, coverage and mutants passed under the sign-off command (``--only bench,coverage,mutants``).

Other figures of the run: setup +8.2 ps (func, SS), +13.5 ps (bist, SS), slack 0 in shift (the switch latch
borrows); hold +6.4 ps (func and bist, FF), +18.8 ps (shift, SS); power 270.0 mW (216.2 macros, estimate;
registers 27.7, clock 12.1, combinational 14.0); IR drop 1.74% on VDD and 1.92% on VSS; DRC 0 on 179 of 891
windows; 101,590 cells after synthesis, 115,849 placed, 16,498 um2 of cell area, 1.415 m of wire; 135,671
timed endpoints, 16 excepted; lines 99.5%, branches 98.8%, mutants 100%.

Own checks
----------

All 20 own steps after the sign-off command passed: the router figures, floorplan, macros, Vt mix (SLVT
14.8%), collars, port buffers, scan shift through all 16 chains, the four-state reset check, the clock switch
(0 short pulses in 16 seeds), the 4-bank workload (1.357 requests a cycle), the views, the abstract check
(0 failures), the outline check, the model check (no arc more than 1 ps optimistic), equivalence, the SPEF
check (+0.00% at SS and FF) and the views check (every row within 0.8 ps, no extraction allowance), and the
hand-off pages and folder (16 files).

.. code-block:: text

   check_abstract: PASS, 731 signal pins compared, 0 differ, 0 failures
   check_spef: PASS, 2 corners within 1%
   check_views_slack: PASS, 3 modes at 2 corners
   20 passed, 1 failed
