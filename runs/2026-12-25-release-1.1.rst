Release 1.1 run
===============

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit ``b5d628e`` with an empty build
folder, from 03:35 to 06:40 on 25 December. It rebuilt the layout, wrote the views, ran every check of the
sign-off command with ``-j 4`` under the release bars, then the own checks, the SDC and SPEF checks of the
views and the hand-off folder. ``signoff/pending`` was empty.

Commit ``b5d628e`` differs from the candidate ``a9b38a7`` in the testbench's power-up count of the
configuration reset and in documents (run record "Release 1.1 candidate run", section "Cause, confirmed by
simulation"). The layout and every figure of sign-off equal the candidate's: the report differs only in the
gate-level simulation, the GDS file's checksum and the testbench's.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  placement    4 of 4 items passed, 175 s
   PASS  bench        16 of 16 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 786 s
   PASS  equiv        6 of 6 items passed, 1133 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 2681 s
   PASS  slack        72 of 72 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 3150 s
   PASS  mutants      2 of 2 items passed, 3153 s
   PASS  exceptions   3 of 3 items passed, 8649 s
   PASS  routing      5 of 5 items passed, 9439 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS auklet_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   figures: bench_requests_per_cycle=1.802 bench_bist_cycles=2716 synth_cells=1.0159e+05 die_area_um2=84626
   cell_area_um2=16498 wire_length_um=1.4153e+06 power_mw=269.95 period_ns=0.8333 setup_slack_ns=0
   hold_slack_ns=0.006438 timed_endpoints=1.3567e+05 exceptions=10 excepted_endpoints=16

The verdict is **SIGNOFF PASS**, with nothing pending. The gate-level simulation passed all 24 items: the
synthesized and the routed netlist, every test, from the all-ones state and random states 1 to 3.
``runs/signoff.csv`` was not renewed, since no recorded figure moved; the record check passed 20 of 20.

Figures of the run, the same as the candidate's: setup +8.2 ps (func, SS), +13.5 ps (bist, SS), slack 0 in
shift (the switch latch borrows); hold +6.4 ps (func and bist, FF), +18.8 ps (shift, SS); power 270.0 mW
(216.2 macros, estimate; registers 27.7, clock 12.1, combinational 14.0); IR drop 1.74% on VDD and 1.92% on
VSS; DRC 0 on 179 of 891 windows; 101,590 cells after synthesis, 115,849 placed, 16,498 um2 of cell area,
1.415 m of wire; 135,671 timed endpoints, 16 excepted; lines 99.5%, branches 98.8%, mutants 100%. SRAM
timing and power rest on typical-only views and are estimates.

Own checks
----------

All 21 steps passed, the sign-off command among them: the router figures (0 markers, setup +8 ps, hold
+6.4 ps), floorplan, macros, Vt mix (SLVT 14.77%), collars, port buffers, scan shift through all 16 chains,
the four-state reset check, the clock switch (0 short pulses), the 4-bank workload, the views, the abstract
check, the outline check, the model check, equivalence of the routed netlist, the views check and the
hand-off pages and folder. The hand-off pages it wrote differ from the committed ones only in the commit and
date in their headers, and are committed as written.

.. code-block:: text

   check_outline: PASS, 47 layers of build/flow/final.gds against the die (0.000, 0.000) (325.134, 260.280) um, 0 with shapes past it
   check_abstract: PASS, 731 signal pins compared, 0 differ, 0 failures
   model check: every group, corner and arc compared, none optimistic by more than 1 ps
   check_spef: PASS, 2 corners within 1% (244.807 pF against 244.807 pF at SS and FF)
   check_views_slack: PASS, 3 modes at 2 corners
   scan_shift: PASS, 16 chains
   RESET_X PASS: 600 cycles checked after both resets, 8 request credits seen
   bench_4bank: 1.357 requests per cycle, at least 1.2: PASS
   failed steps: none
   21 passed, 0 failed

CI passed on a clean clone of ``b5d628e`` with an empty HOME (18 steps, 0 failed).
