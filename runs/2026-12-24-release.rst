Release 1.0 run
===============

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit ``865331e`` (tag ``v1.0``) with an
empty build folder, from 06:13 to 09:14 on 24 December. It rebuilt the layout (the same DEF as the flow run
of 05:00), wrote the views, ran every check of the sign-off command with ``-j 4`` under the release bars,
then the own checks, the SDC check of the views and the hand-off folder. ``signoff/pending`` was empty.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  structure    7 of 7 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 147 s
   PASS  placement    4 of 4 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  grid         7 of 7 items passed, 319 s
   PASS  crossings    9 of 9 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 703 s
   PASS  gatesim      24 of 24 items passed, 1150 s
   PASS  macros       11 of 11 items passed, 1150 s
   PASS  equiv        6 of 6 items passed, 1425 s
   PASS  power        3 of 3 items passed, 1443 s
   PASS  rtl          7 of 7 items passed, 1753 s
   PASS  ir           2 of 2 items passed, 2630 s
   PASS  parasitics   3 of 3 items passed, 2696 s
   PASS  electrical   19 of 19 items passed, 2697 s
   PASS  slack        72 of 72 items passed, 2699 s
   PASS  corners      14 of 14 items passed, 2699 s
   PASS  drc          3 of 3 items passed, 2937 s
   PASS  mutants      2 of 2 items passed, 2974 s
   PASS  exceptions   3 of 3 items passed, 6917 s
   PASS  constrained  26 of 26 items passed, 6917 s
   PASS  clocks       21 of 21 items passed, 6917 s
   PASS  sdc          30 of 30 items passed, 6918 s
   PASS  routing      5 of 5 items passed, 7412 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 20 items passed, 0 s
   SIGNOFF FAIL auklet_dir (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is **SIGNOFF FAIL**, on the record check alone. Every other check passed, the goals 5 of 5 (the
frozen outline's die area among them), and every own check passed (19 of 20 steps, the failed one being the
sign-off step).

The recorded setup slack of 18.2 ps moved to 0. The worst setup in the run is the clock switch's new
scan-side enable latch in shift mode, which borrows time, and a borrowing latch's slack reads 0 by
definition:

.. code-block:: text

   u_clock_switch.u_b_enable_latch/D (DLLx1_ASAP7_75t_L)   5.1928
   time borrowed from endpoint                              0.0770
   slack (MET)                                              0.0000

So the figure moved for the recorded reason of the clock switch change, and the record must be renewed by a
``--record`` run of the slack check before the release run is repeated. That was not done in this session.
The worst register-to-register setup is +10.7 ps (func, SS), hold +6.6 ps (func, FF).

Other figures: power 269.1 mW (216.2 mW macros, estimate; registers 27.8, clock 11.7, combinational 13.5),
IR drop 1.93% VDD and 2.06% VSS, 0 DRC violations, LVS pass, synthesized cells 101,590, routed cell area
16,403 um2, wire 1.416 m, timed endpoints 135,683 (the record's 135,677 renewed by the partial record run of
the audits on the same layout). ``make views_check`` passed: every delivered SDC agrees with the run's slack
within 2 ps, or the difference is accounted for by extraction and reference register. CI passed on a clean
clone of ``865331e`` with an empty HOME (17 steps, 0 failed).
