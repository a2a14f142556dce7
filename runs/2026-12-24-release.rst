Release 1.0 runs
================

Two release runs were made. The first, of the candidate commit ``865331e``, failed the record check
alone; the second, of commit ``cae853f``, read SIGNOFF PASS and is the release.

First run: candidate ``865331e``
--------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit ``865331e`` with an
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
``--record`` run of the slack check before the release run is repeated (second run, below).
The worst register-to-register setup is +10.7 ps (func, SS), hold +6.6 ps (func, FF).

Other figures: power 269.1 mW (216.2 mW macros, estimate; registers 27.8, clock 11.7, combinational 13.5),
IR drop 1.93% VDD and 2.06% VSS, 0 DRC violations, LVS pass, synthesized cells 101,590, routed cell area
16,403 um2, wire 1.416 m, timed endpoints 135,683 (the record's 135,677 renewed by the partial record run of
the audits on the same layout). ``make views_check`` passed: every delivered SDC agrees with the run's slack
within 2 ps, or the difference is accounted for by extraction and reference register. CI passed on a clean
clone of ``865331e`` with an empty HOME (17 steps, 0 failed).

Second run: release ``cae853f``
-------------------------------

Between the runs, ``runs/signoff.csv`` got the setup slack of 0 (commit ``cae853f``). A ``--record`` run of
the slack check alone on the first run's layout, from 14:00 on 24 December, wrote the same 0 and a hold slack
of 6.6 ps (the table had 6.0); that hold figure was committed after the release, in ``a60657d``.

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of commit ``cae853f`` with an
empty build folder, from 14:11 to 16:27 on 24 December, with ``-j 4``. The flow rebuilt the layout to the same
DEF and netlist as the first run (equal checksums). ``signoff/pending`` was empty, and the report lists no
check as not run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 65 s
   PASS  placement    4 of 4 items passed, 225 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 478 s
   PASS  grid         7 of 7 items passed, 546 s
   PASS  bench        16 of 16 items passed, 660 s
   PASS  equiv        6 of 6 items passed, 1155 s
   PASS  gatesim      24 of 24 items passed, 1155 s
   PASS  crossings    9 of 9 items passed, 1240 s
   PASS  rtl          7 of 7 items passed, 1800 s
   PASS  parasitics   3 of 3 items passed, 2038 s
   PASS  electrical   19 of 19 items passed, 2038 s
   PASS  slack        72 of 72 items passed, 2041 s
   PASS  corners      14 of 14 items passed, 2041 s
   PASS  macros       11 of 11 items passed, 2055 s
   PASS  power        3 of 3 items passed, 2306 s
   PASS  drc          3 of 3 items passed, 2817 s
   PASS  mutants      2 of 2 items passed, 2822 s
   PASS  ir           2 of 2 items passed, 4270 s
   PASS  exceptions   3 of 3 items passed, 6472 s
   PASS  constrained  26 of 26 items passed, 6472 s
   PASS  clocks       21 of 21 items passed, 6472 s
   PASS  sdc          30 of 30 items passed, 6473 s
   PASS  routing      5 of 5 items passed, 7032 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS auklet_dir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed: 20 of 20 steps, with the floorplan, macro, Vt mix, collar and port buffer checks,
scan shift through the 16 chains, the four-state reset check, the clock switch check, the 4-bank workload,
the abstract check, the model check, equivalence of the routed netlist, the views' SDC check and the hand-off
folder (15 files with ``SHA256SUMS``).

The SDC check of the views against this run's slack (``make views_check``):

.. code-block:: text

   mode       check   delivered   sign-off     diff  cause
   func   SS  setup        5.85      10.72    -4.87  extraction -4.88 ps (the flow's SPEF against sign-off's own)
   func   SS  hold        17.95      17.21    +0.75  within 2 ps
   func   FF  setup      207.88     211.18    -3.30  extraction -5.45 ps; reference register +2.16 ps
   func   FF  hold         6.80       6.60    +0.19  within 2 ps
   bist   SS  setup        9.89      12.66    -2.77  extraction -6.23 ps; reference register +3.46 ps
   bist   SS  hold        19.75      19.44    +0.31  within 2 ps
   shift  SS  setup        0.00       0.00    +0.00  within 2 ps
   shift  SS  hold        17.25      16.22    +1.03  within 2 ps
   shift  FF  hold         6.80       6.60    +0.19  within 2 ps
   check_views_slack: PASS, 3 modes at 2 corners

(bist at FF and shift setup at FF repeat the rows above and are left out here.)

Figures of the run: worst register setup +10.7 ps (func, SS), hold +6.6 ps (func, FF); the worst setup of
all, 0, is the clock switch's scan-side enable latch borrowing in shift mode. Power 269.1 mW (216.2 mW
macros, estimate; registers 27.8, clock 11.7, combinational 13.5), static IR drop 2.06% (VSS, the larger
rail), 0 DRC violations in 179 of 891 windows, LVS pass, 101,590 synthesized cells, 115,105 placed cells,
16,403 um2 of routed cell area, wire 1.416 m, 135,683 timed endpoints of which 16 are excepted. Line
coverage 99.5%, branch coverage 98.8%, mutants 100%. Every SRAM-based figure rests on typical-only views and
is an estimate.

The sign-off command's notes in this run say what it left out: the equivalence checks compare with
``scan_en`` low only and leave 284 of 57,143 compare points (the TST's ack counters) to 20,000 random cycles;
DRC read 179 of the die's 891 windows; ``asap7`` has no LVS deck, so wiring was traced to the cells' pins and
no device was extracted; activity for power comes from a run without cell delays.

CI passed on clean clones of ``a60657d`` (the release plus the renewed hold figure) and ``b69d28f`` (with
this record) with an empty HOME: 17 passed, 0 failed each.
